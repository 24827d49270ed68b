Clock controllers' testbench
============================

This record is of release 1.0. From the merge of release 1.1 into the mainline, the 1.1 controllers' testbench (runs/controllers_1_1.rst) replaces this one among the unit benches, since this one leaves ``func_reset_n`` open and expects no pulse while ``scan_mode`` changes.

The controllers' unit testbench (``tb/unit/fce_occ_tb.sv``) runs both controllers, on rtl/fce_occ.sv with the clock gate and multiplexer wrappers and the kit's cell models, in ``make unit`` (Verilator 5.046). The RTL is the frozen RTL of commit 6bd80f4 and was not changed.

Cause and fix
-------------

The earlier testbench stopped counting pulses whenever ``scan_mode`` changed, and it judged a pulse by its high width alone, so a hand-over in or out of scan mode was never checked and a short low phase would have passed. The testbench now traces every rising and falling edge at each root to an edge of the functional clock or of scan_clk at the same instant. A high phase must equal its source's high phase. A low phase must be at least as long as the low phase of the source of the next pulse. An edge with no source edge is an error, and so is any pulse at all during a hand-over.

Each controller goes through every hand-over, twice from func into test and once out of each test mode:

- func to shift, with ``scan_en`` raised first
- shift to capture, 12 times, with ``scan_en`` falling 0.37 ns later each round against both clocks
- capture to shift, 11 times
- shift to func, and capture to func

The two controllers see the same ``scan_en`` and ``scan_mode``, with the capture enables in three combinations (both, clk_est only, clk_smp only). scan_clk is low for 10 ns on either side of each ``scan_en`` change.

A change of ``scan_mode`` is the one hand-over that the controller does not make safe by itself. Its root multiplexer chooses between the free-running functional clock and the test path with no synchronization. A copy of the testbench in build/views_work that changes ``scan_mode`` with the clocks running fails:

.. code-block:: text

   ERROR clk_smp: high phase of 1.101 ns from 810.512 ns, its source's is 4.006 ns (hand-over)
   ERROR clk_est: high phase of 0.315 ns from 811.298 ns, its source's is 4.167 ns (hand-over)
   ERROR clk_smp: rising edge at 3888.513 ns with no source edge (hand-over)
   ERROR clk_est: rising edge at 3888.513 ns with no source edge (hand-over)
   UNIT FAIL fce_occ (6 errors)

The testbench therefore stops both functional clocks low at their sources around each change of ``scan_mode``, and the integration notes make that a rule for the chip. The APB root multiplexer has the same structure and is not simulated.

Results
-------

The testbench's lines in ``make unit``:

.. code-block:: text

   func mode: clk_smp 100, clk_est 96 functional pulses
   capture 0 after 3 shift cycles: clk_smp 2 pulses from 2.07 cycles after scan_en fell, clk_est 2 pulses from 2.00 cycles after scan_en fell
   capture 1 after 4 shift cycles: clk_smp 0 pulses, clk_est 2 pulses from 2.32 cycles after scan_en fell
   capture 2 after 5 shift cycles: clk_smp 2 pulses from 2.50 cycles after scan_en fell, clk_est 0 pulses
   capture 3 after 6 shift cycles: clk_smp 2 pulses from 2.66 cycles after scan_en fell, clk_est 2 pulses from 2.41 cycles after scan_en fell
   capture 4 after 7 shift cycles: clk_smp 0 pulses, clk_est 2 pulses from 2.19 cycles after scan_en fell
   capture 5 after 8 shift cycles: clk_smp 2 pulses from 2.86 cycles after scan_en fell, clk_est 0 pulses
   func mode after shift: clk_smp 50, clk_est 48 functional pulses
   capture 6 after 9 shift cycles: clk_smp 2 pulses from 2.38 cycles after scan_en fell, clk_est 2 pulses from 2.94 cycles after scan_en fell
   capture 7 after 10 shift cycles: clk_smp 0 pulses, clk_est 2 pulses from 2.19 cycles after scan_en fell
   capture 8 after 11 shift cycles: clk_smp 2 pulses from 2.35 cycles after scan_en fell, clk_est 0 pulses
   capture 9 after 12 shift cycles: clk_smp 2 pulses from 2.28 cycles after scan_en fell, clk_est 2 pulses from 2.15 cycles after scan_en fell
   capture 10 after 13 shift cycles: clk_smp 0 pulses, clk_est 2 pulses from 2.87 cycles after scan_en fell
   capture 11 after 14 shift cycles: clk_smp 2 pulses from 2.02 cycles after scan_en fell, clk_est 0 pulses
   func mode after capture: clk_smp 50, clk_est 48 functional pulses
   hand-overs: clk_smp 0, clk_est 0 pulses; 321 and 313 high phases measured
   UNIT PASS fce_occ

Every capture with its enable set gave exactly two full-width functional pulses one period apart, and every shift gave exactly its scan_clk pulses with no functional pulse. The whole ``make unit`` ended with 10 and 8 benches passed and none failed.

Failing once
------------

A copy of fce_occ.sv in build/views_work with one change, the pulse count taken out of the gate enable (``assign gate_enable = capture_enable & release_stage2;``), was run in the same testbench and failed with 27 errors:

.. code-block:: text

   ERROR capture 0, clk_smp functional: 28 pulses, expected 2
   ERROR capture 0, clk_est functional: 27 pulses, expected 2
   ERROR clk_est: high phase of 0.352 ns from 1221.358 ns, its source's is 4.167 ns (hand-over)
   ERROR hand-overs, clk_smp: 5 pulses, expected 0
   UNIT FAIL fce_occ (27 errors)

The gate then stays open through the capture, and the rise of ``scan_en`` cuts the running functional pulse at the mode multiplexer.

Not checked
-----------

The cell models have no delays, so the testbench checks the logic of each hand-over but not the timing of the clock paths, which sign-off times in each mode. The capture enables were changed only while ``scan_en`` was high, and ``scan_en`` stayed low for 30 clk_smp cycles, as the integration notes ask. Shorter capture windows were not run.
