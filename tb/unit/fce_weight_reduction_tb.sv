// Unit testbench of the weight reduction against the reference model's effective weights.
`timescale 1ns / 1ps

module fce_weight_reduction_tb;

  logic [63:0] data;
  logic [15:0] weight;
  logic [15:0] reduction;
  logic [15:0] weight_eff;
  logic [15:0] expected;
  int          errors = 0;
  int          count = 0;

  fce_weight_reduction u_dut (
    .data       (data),
    .weight     (weight),
    .reduction  (reduction),
    .weight_eff (weight_eff)
  );

  initial begin
    int    fd;
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    fd = $fopen({directory, "/vectors.txt"}, "r");
    if (fd == 0) begin
      $display("UNIT FAIL fce_weight_reduction (cannot open vectors)");
      $fatal(1);
    end

    while ($fscanf(fd, "%h %h %h %h", data, weight, reduction, expected) == 4) begin
      #1;
      if (weight_eff !== expected) begin
        if (errors < 10) begin
          $display("ERROR data %h weight %h reduction %h: got %h, expected %h", data, weight, reduction, weight_eff, expected);
        end
        errors++;
      end
      count++;
    end
    $fclose(fd);

    if (count == 0) begin
      $display("ERROR no vectors read");
      errors++;
    end
    $display("%0d vectors checked", count);
    if (errors == 0) begin
      $display("UNIT PASS fce_weight_reduction");
    end else begin
      $display("UNIT FAIL fce_weight_reduction (%0d errors)", errors);
    end
    $finish(0);
  end

endmodule
