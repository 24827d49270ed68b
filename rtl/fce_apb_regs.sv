// APB registers: control, configuration, status and the CIR store B read window.
module fce_apb_regs #(
  parameter int TAPS = 32
) (
  input  logic        clk,
  input  logic        rst_n,              // presetn
  input  logic        est_shared_rst_n,   // presetn and rst_est_n
  input  logic        smp_shared_rst_n,   // presetn and rst_smp_n

  // APB3
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // configuration
  output logic        enable,
  output logic        config_ready,
  output logic        irq_enable,
  output logic        irq_clear_toggle,
  output logic [7:0]  win_start,
  output logic [1:0]  pass_limit,
  output logic [15:0] thr_scale,

  // status
  input  logic        frame_busy,         // clk_smp
  input  logic [2:0]  overrun_count,      // clk_smp, Gray
  input  logic        frame_held,         // clk_est
  input  logic [2:0]  drop_count,         // clk_est, Gray

  // CIR store B
  input  logic        cir_request,        // clk_est
  input  logic [1:0]  cir_slot,           // held with the request
  output logic        cir_grant,
  output logic        cir_read,
  output logic [7:0]  cir_addr,
  input  logic [31:0] cir_data
);

  localparam logic [2:0] CTRL      = 3'd0;
  localparam logic [2:0] CONFIG    = 3'd1;
  localparam logic [2:0] THRESHOLD = 3'd2;
  localparam logic [2:0] STATUS    = 3'd3;
  localparam logic [2:0] LAST_SLOT = 3'd4;
  localparam logic [2:0] IRQ_CLEAR = 3'd5;
  localparam logic [2:0] PARAMS    = 3'd6;

  function automatic logic [2:0] gray_to_binary(logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  logic        respond;
  logic        register_space;
  logic        cir_space;
  logic [2:0]  index;
  logic        register_write;
  logic        config_locked;
  logic        config_error;
  logic        slot_busy;
  logic        cir_lookup;
  logic        cir_wait;
  logic        cir_error;
  logic        cir_pending;
  logic        read_in_progress;
  logic [31:0] register_data;
  logic [31:0] read_data;
  logic        busy_synced;
  logic        held_synced;
  logic        busy;
  logic [2:0]  overrun_synced;
  logic [2:0]  overrun_seen;
  logic [2:0]  drop_synced;
  logic [2:0]  drop_seen;
  logic [2:0]  overrun_new;
  logic [2:0]  drop_new;
  logic [3:0]  overrun_events;
  logic [8:0]  overrun_sum;
  logic [7:0]  overrun;
  logic        request_synced;
  logic [1:0]  busy_slot;
  logic [1:0]  last_slot;
  logic        last_valid;

  // DECODE
  // A transfer is answered in its setup phase, or in its access phase if the setup fell in reset.
  assign respond        = psel & ~pready & ~cir_wait;
  assign register_space = paddr[11:5] == 7'd0;
  assign cir_space      = paddr[11:10] == 2'b10;
  assign index          = paddr[4:2];
  assign register_write = respond & pwrite & register_space;
  assign config_locked  = enable | busy;
  assign config_error   = register_write & (index == CONFIG || index == THRESHOLD) & config_locked;

  // CIR READ
  // The macro is addressed from the port in the setup phase, so its output holds the data one cycle later,
  // where the read data register takes it, and the read needs a single wait state.
  assign slot_busy  = cir_grant & busy_slot == paddr[9:8];
  assign cir_lookup = respond & ~pwrite & cir_space;
  assign cir_read   = cir_lookup & ~slot_busy & paddr[7:2] < 6'(TAPS);
  assign cir_addr   = paddr[9:2];

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      cir_wait    <= 1'b0;
      cir_error   <= 1'b0;
      cir_pending <= 1'b0;
      read_data   <= '0;
    end else begin
      pready      <= (respond & ~cir_lookup) | cir_wait;
      pslverr     <= cir_wait ? cir_error : respond & pwrite & (config_error | cir_space);
      cir_wait    <= cir_lookup;
      cir_error   <= cir_lookup & slot_busy;
      cir_pending <= cir_read;
      // The one register behind apb_prdata: CIR store B's word at the end of a CIR read's wait state, the
      // register word at a register read's setup phase, and 0 otherwise.
      if (cir_pending) begin
        read_data <= cir_data;
      end else begin
        read_data <= respond & ~pwrite & register_space ? register_data : 32'd0;
      end
    end
  end

  assign prdata = read_data;

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable     <= 1'b0;
      irq_enable <= 1'b0;
      win_start  <= 8'd0;
      pass_limit <= 2'd3;
      thr_scale  <= 16'h0100;
    end else if (register_write) begin
      case (index)
        CTRL: begin
          enable     <= pwdata[0];
          irq_enable <= pwdata[1];
        end
        CONFIG: begin
          if (!config_locked) begin
            win_start  <= pwdata[7:0];
            pass_limit <= pwdata[9:8];
          end
        end
        THRESHOLD: begin
          if (!config_locked) begin
            thr_scale <= pwdata[15:0];
          end
        end
        default: ;
      endcase
    end
  end

  // CONFIGURATION READY
  // Falls with the registers at presetn and rises on the first edge after the release. clk_smp loads its
  // configuration copy only while it reads this level as 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge est_shared_rst_n) begin
    if (!est_shared_rst_n) begin
      irq_clear_toggle <= 1'b0;
    end else if (register_write && index == IRQ_CLEAR && pwdata[0]) begin
      irq_clear_toggle <= ~irq_clear_toggle;
    end
  end

  always_comb begin
    case (index)
      CTRL:      register_data = {30'd0, irq_enable, enable};
      CONFIG:    register_data = {22'd0, pass_limit, win_start};
      THRESHOLD: register_data = {16'd0, thr_scale};
      STATUS:    register_data = {16'd0, overrun, 7'd0, busy};
      LAST_SLOT: register_data = {23'd0, last_valid, 6'd0, last_slot};
      PARAMS:    register_data = 32'(TAPS);
      default:   register_data = 32'd0;
    endcase
  end

  // STATUS
  // clk_est keeps a frame busy on its own when a reset of clk_smp alone has cleared the clk_smp view.
  fce_sync u_busy_sync (
    .clk   (clk),
    .rst_n (smp_shared_rst_n),
    .d     (frame_busy),
    .q     (busy_synced)
  );

  fce_sync u_held_sync (
    .clk   (clk),
    .rst_n (est_shared_rst_n),
    .d     (frame_held),
    .q     (held_synced)
  );

  assign busy = busy_synced | held_synced;

  // Segments dropped in clk_smp and starts replaced in clk_est arrive as Gray-coded counts, and each pclk
  // cycle adds what the counts have moved since the last one.
  fce_sync #(
    .WIDTH (3)
  ) u_overrun_sync (
    .clk   (clk),
    .rst_n (smp_shared_rst_n),
    .d     (overrun_count),
    .q     (overrun_synced)
  );

  fce_sync #(
    .WIDTH (3)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (est_shared_rst_n),
    .d     (drop_count),
    .q     (drop_synced)
  );

  always_ff @(posedge clk or negedge smp_shared_rst_n) begin
    if (!smp_shared_rst_n) begin
      overrun_seen <= '0;
    end else begin
      overrun_seen <= overrun_synced;
    end
  end

  always_ff @(posedge clk or negedge est_shared_rst_n) begin
    if (!est_shared_rst_n) begin
      drop_seen <= '0;
    end else begin
      drop_seen <= drop_synced;
    end
  end

  assign overrun_new    = gray_to_binary(overrun_synced) - gray_to_binary(overrun_seen);
  assign drop_new       = gray_to_binary(drop_synced) - gray_to_binary(drop_seen);
  assign overrun_events = {1'b0, overrun_new} + {1'b0, drop_new};
  assign overrun_sum    = {1'b0, overrun} + {5'd0, overrun_events};

  // A drop in the cycle of a clearing write counts after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= '0;
    end else if (register_write && index == STATUS) begin
      overrun <= {4'd0, overrun_events};
    end else begin
      overrun <= overrun_sum[8] ? 8'd255 : overrun_sum[7:0];
    end
  end

  // CIR STORE B GRANT
  // The grant waits for a gap between reads of the slot, to avoid a read meeting a write.
  fce_sync u_request_sync (
    .clk   (clk),
    .rst_n (est_shared_rst_n),
    .d     (cir_request),
    .q     (request_synced)
  );

  assign read_in_progress = (cir_lookup | cir_wait) & paddr[9:8] == cir_slot;

  always_ff @(posedge clk or negedge est_shared_rst_n) begin
    if (!est_shared_rst_n) begin
      cir_grant <= 1'b0;
      busy_slot <= '0;
    end else if (!cir_grant && request_synced && !read_in_progress) begin
      cir_grant <= 1'b1;
      busy_slot <= cir_slot;
    end else if (cir_grant && !request_synced) begin
      cir_grant <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot  <= '0;
      last_valid <= 1'b0;
    end else if (cir_grant && !request_synced) begin
      last_slot  <= busy_slot;
      last_valid <= 1'b1;
    end
  end

endmodule
