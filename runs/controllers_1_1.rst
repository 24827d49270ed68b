Clock controllers' testbench, release 1.1
=========================================

The paths below are those of commit ba51626. Since the merge into the mainline the testbench is tb/unit/fce_occ_switch_tb.sv, run by tb/unit/run_occ_switch.sh on rtl/ within ``make unit``; ``--release-1.0`` takes the RTL folder of a checkout of 7e24f01.

The testbench eco/tb/fce_occ_switch_tb.sv runs controllers A and B (fce_occ, whose test clock is the mode multiplexer output) and an APB root wired as in the 1.1 top level (u_pclk_switch and u_pclk_mux, with scan_clk as the test clock). It uses the kit's cell models and Verilator 5.046. With RELEASE_1_0 defined, the same testbench wires the 1.0 roots instead: fce_occ without func_reset_n, and u_pclk_mux selected by scan_mode. eco/tb/run_occ_switch.sh builds it and makes 22 runs per release. The RTL was not changed.

How it checks
-------------

We trace every rising and falling edge at the three roots to an edge of the functional clock or of scan_clk at the same instant (2 ps tolerance, as in the 1.0 controllers' testbench). A high phase must equal the high phase of its source. A low phase must be at least as long as the low phase of the source of the next pulse. Edges are counted by the tester phase in which they rise, and each phase allows one clock:

.. code-block:: text

    func, entry, exit    functional clock only (at most 2 pulses in the entry, ending on edge 2)
    shift                scan_clk only
    capture              functional clock at A and B, scan_clk at the APB root
    scan_en hand-over    nothing

After each exit the first root edge must be the third functional edge, or the next one if the domain reset opened the side, and every later functional edge must then reach the root.

A separate monitor checks the tester sequence against the entry and exit rules of the specification, independently of the RTL. It takes its times from the pins. An exit breaks the rule when scan_mode falls with scan_clk high, or less than 10.5 ns after the last scan_clk fall. A fall of scan_mode with no scan_clk pulse before it, as in the func power-ups, keeps the rule. Every case states whether it breaks a rule, and the bench fails when the monitor disagrees in either direction.

After an exit that broke the rule, a short low phase before a root's first edge is printed as a note that names the broken exit, because that low phase is what the rule prevents. Every other fault after such an exit is an error, and so is every short low phase after an exit that kept the rule.

Finding of the first run and the specification change
-----------------------------------------------------

The first run of this testbench on 1.1 failed the main run with 6 errors, all short low phases at an exit while the domain reset was asserted. Five came from exits 0.25 to 2.85 ns after the last scan_clk fall with all three resets held. The sixth came from an exit 0.7 ns after the scan_clk fall, aligned to clk_est, with the resets asserted 2.38 ns after it.

.. code-block:: text

    ERROR short low phase: clk_smp root, rising edge at 50148.408 ns (exit) after a low phase of 1.019 ns with the domain reset asserted
    ERROR short low phase: APB root, rising edge at 50151.538 ns (exit) after a low phase of 4.149 ns with the domain reset asserted
    ERROR short low phase: APB root, rising edge at 59026.822 ns (exit) after a low phase of 3.144 ns with the domain reset asserted

A domain reset asserted with scan_mode 0 opens the functional side at once. The root's low phase then runs only from the last scan_clk fall to the next functional edge, which can be far shorter than a functional low phase. No high phase was cut.

The specification now requires scan_clk to be low for at least 10.5 ns before scan_mode falls (specification, "Root switches", the test exit row of the root switch sequences and the paragraph after them, and the exit step in the integration notes, "Test modes and clock controllers"). The first low phase at a root in reset is then longer than half of the slowest functional period (pclk, 10.42 ns).

Testbench changes
-----------------

- The exit rule is added to the tester sequence monitor, with the notes described above.

- The early exits of the first run stay in as rule breaks: 8 exits at 0.25 to 17.4 ns after the last scan_clk fall, and 4 at 0.25 to 4.15 ns with all three resets held. We added 4 exits at 0.25 to 4.15 ns with all three resets asserted 0.3 ns after the exit, which is the shape of the sixth error. The 13 of them below 10.5 ns must be flagged, and the 3 at 12.5 to 17.4 ns must not be.

- The exits that are meant to keep the rules (sessions, resets after an exit, stopped clocks, the broken entries and the test-mode power-ups) now wait for 10.5 ns of scan_clk low before their alignment. Of these, the session exits from shift, the exits with resets after them and the test-mode power-up exits could come earlier than that before.

- 405 new exits keep the rule at its limit and above it. They hold no reset, the reference clock's own reset, or all three resets. They run against clk_smp, clk_est and pclk in turn, at 10.5, 13.08, 15.67, 18.25 and 20.83 ns after the last scan_clk fall, each at 0.05 ns after every eighth of the reference period and at 0.02 ns before its rise. The bench starts the last shift so that both the gap and the phase are exact.

- A new coverage check requires an exit at the limit (10.5 to 10.6 ns) in every eighth of each functional period, once with that domain's reset asserted and once with it released. The run prints the shortest first low phase seen after a kept exit with the domain reset asserted.

Cases (main run, all flops and latches starting at 1)

- Power-up with scan_mode 0 and all resets asserted.

- Func mode with each reset alone and all three together. Every functional edge must pass.

- 24 sessions with every functional clock running, aligned to eighths of the clk_smp, clk_est and pclk periods. Each session has an entry with the specified sequence, two patterns, and an exit from shift or from capture. Both scan_mode changes are swept against each clock, and the scan_en falls against them. Resets are held through the exit (own domain, or all three), asserted 7.1 or 12.9 ns after it, or pulsed during a shift. scan_clk toggles in func mode in half the sessions.

- 16 exits 0.25 to 17.4 ns after the last scan_clk fall (rule breaks, above).

- 24 exits with all three resets asserted 0.3 ns to 1.75 periods after the exit, aligned to each clock.

- 405 kept exits (above).

- 5 exits with every functional clock stopped. Resets are applied alone, all together or not at all while the clocks are stopped.

- Entry with scan_en low through the entry pulses, and entry with pclk stopped.

- Coverage: every eighth of each functional period is hit by a rise and by a fall of scan_mode, and by an exit at the exit rule limit with the domain reset asserted and released.

Power-up runs (short): func mode with resets asserted or released, from all ones and from random seeds 1 to 6 (+verilator+rand+reset+2). In the even seeds clk_smp stays stopped until 200 ns after the reset. Test mode from all ones and seeds 1 to 6, and test mode with every switch forced to both sides on with its first test stage at 0 (E5). These runs apply the entry sequence. Faults before the entry ends are printed as notes, because nothing is shifted then.

Verilator applies the switch's asynchronous clears only on an edge (E2). The func power-ups therefore start with scan_mode at 1 and drop it at 0.5 ns, before the first clock edge.

Results, release 1.1
--------------------

All 22 runs pass on build/eco/tree/rtl with no error. They check 103,064 root edges, of which the main run checks 39,030 at the clk_smp root, 37,856 at the clk_est root and 19,568 at the APB root (24,658 and 7,284, 7,066 and 3,698 in the first run).

.. code-block:: text

    exit 0.25 ns after scan_clk fell with the resets held: exit rule broken as expected: scan_mode fell at 50251.809 ns, 0.250 ns after scan_clk fell
    NOTE short low phase: clk_smp root, rising edge at 50252.564 ns (exit) after a low phase of 1.005 ns with the domain reset asserted (exit rule broken, scan_mode fell at 50251.809 ns, 0.250 ns after scan_clk fell, tolerated)
    NOTE short low phase: APB root, rising edge at 50255.708 ns (exit) after a low phase of 4.149 ns with the domain reset asserted (exit rule broken, scan_mode fell at 50251.809 ns, 0.250 ns after scan_clk fell, tolerated)
    exit 0.25 ns after scan_clk fell and the resets asserted 0.3 ns after it: exit rule broken as expected: scan_mode fell at 52939.421 ns, 0.250 ns after scan_clk fell
    exit 10.05 ns after scan_clk fell: exit rule broken as expected: scan_mode fell at 48011.597 ns, 10.050 ns after scan_clk fell
    kept exit 10.50 ns after scan_clk fell, 20.81 ns after a pclk rise, resets held 111: exit at 314722.484 ns, first root edges on functional edges 1 1 1
    sweep: scan_mode changes in every eighth of each functional period; kept exits 10.50 to 275.59 ns after scan_clk fell, broken exits 0.25 to 10.05 ns
    least first low phase after a kept exit with the domain reset asserted: APB root 10.520 ns, pclk's is 10.417 ns
    exit rule: 13 broken exits flagged, 9 notes after them

- Exit rule: all 13 broken exits were flagged and no kept exit was. The 9 notes came from 6 of the 8 broken exits with resets, at 0.25 to 2.85 ns. The broken exits with no reset gave none, because their first root edge is the third functional edge.

- Kept exits: every check passed with no note. The shortest first low phase with the domain reset asserted was 10.520 ns at all three roots (the exits 10.5 ns after the scan_clk fall and 0.02 ns before a rise), against 4.006, 4.167 and 10.417 ns.

- Entry: every root passes functional edges 1 and 2 after scan_mode rises. The two entry pulses reach no root, and the roots then pass every shift pulse from the first one.

- Exit: with the clocks running or stopped, the first root edge is the third functional edge, at full width. A reset asserted before that edge opens the side at once, and the root then takes the next edge.

- Capture: all 38 functional captures of the main run (17 clk_smp, 21 clk_est) gave exactly two full pulses one period apart at the chosen root, starting 2.03 to 2.99 cycles after scan_en fell, with none at the other roots. Every APB pattern gave one scan_clk pulse at the APB root, except after the entry with pclk stopped. No pulse appeared in shift or in a scan_en hand-over.

- Broken entries: both are still flagged by the entry rule monitor. With scan_en low, the fast roots lose the first two shift pulses. With pclk stopped, the APB root passes no shift or capture pulse.

- Power-up, E5: from both sides on, the first entry pulse gives a zero-width pulse at all three roots at 48.010 ns (noted, since nothing is shifted before the entry ends), and the switch is correct after the entry. The other test-mode power-ups gave 1 to 6 notes each before the entry ended. The func power-ups without a reset open every root by the third functional edge, with full pulses.

Release 1.0 (rtl/, --release-1.0)
---------------------------------

The same testbench still fails 9 of 22 runs on 1.0: the main run, and every test-mode power-up. The func-mode power-ups pass, because the plain multiplexers pass the functional clock at once. The test-mode power-ups fail at the exit, with two edges that have no source edge and three first edges out of place.

.. code-block:: text

    Check                          1.1, first run   1.1, this run   1.0, this run
    cut pulse                                   0               0             871
    edge from the wrong clock                   0               0           2,851
    edge with no source edge                    0               0             635
    entry (functional pulses)                   0               0           1,427
    first root edge                             0               0             816
    pulse count                                 0               0           1,431
    short low phase                             6               0               0
    exit or entry rule                          0               0               0
    errors                                      6               0           8,031
    notes after broken exits                    -               9              11
  
    ERROR cut pulse: clk_smp root, high phase of 0.050 ns from 2573.152 ns, clk_smp's is 4.006 ns (func)
    ERROR edge from the wrong clock: clk_smp root, rising edge at 2628.402 ns (entry) from scan_clk
    ERROR entry: clk_smp root: 0 functional pulses after scan_mode rose, the last on edge 0, expected 2
    ERROR edge with no source edge: clk_smp root, rising edge at 3767.992 ns (exit)
    ERROR first root edge: clk_est root, rising edge at 3769.868 ns (exit) is clk_est edge 1 after the change, expected 3

The 1.0 counts are higher than in the first run (1,156 errors) because of the 405 kept exits. The first run gave 21 short low phase errors on 1.0 and printed six of them, one at a session exit from shift and five at the early exits. This run gives none on 1.0, and 11 notes at broken exits. 1.0 fails on the other checks at every scan_mode change.

Checks seen to fail
-------------------

Copies of the testbench and of the switch, each with one change, were run in the build folder:

.. code-block:: text

    exit rule monitor limit set to 0 ns        main fails, 13 exit rule errors (broken exits not flagged), 9 short low phase errors
    kept exits given at 9.0 ns, not 10.5 ns    main fails, 81 exit rule errors, 48 sweep errors (no exit at the limit)
    func_clear_n tied to 1 (no reset clear)    main and func_seed1 to 6 fail, 649 first root edge errors
    func_off_stage2 loaded directly            9 runs fail, 1,427 entry and 781 first root edge errors
    test gate removed                          main fails, 1,423 wrong-clock and 1,425 pulse count errors

With the monitor limit at 0 ns, the short low phases of the broken exits become errors, which shows that a root fault with no flagged rule break is an error. With the kept exits at 9.0 ns and the APB reset held, the APB root's first low phase was 9.020 ns, shorter than pclk's 10.417 ns (two notes in that copy).

Commands
--------

.. code-block:: text

    bash eco/tb/run_occ_switch.sh build/eco/tree/rtl /var/cache/fornacite_ce/occ_tb2/r11
    bash eco/tb/run_occ_switch.sh --release-1.0 rtl /var/cache/fornacite_ce/occ_tb2/r10

Each command takes about 23 s, most of it the build. The build compiles without optimization, because the testbench's tasks are inlined into a single coroutine that takes a minute to compile when optimized.

Not checked
-----------

- The cell models have no delays, so each hand-over is checked as logic. Sign-off times the clock paths and the gates' enable checks. At an exit with a domain reset held, the functional gate's enable rises asynchronously to its clock. The kept exits 0.02 ns before a rise pass here, but whether the first pulse is cut in that case depends on the gate's setup, which this testbench cannot show.

- Verilator is two-state. Unknown states after a reset are left to the four-state reset simulation.

- The netlists of the ECO were not simulated. Only RTL was run.

- The exit rule monitor does not check that the capture gates are closed at the exit. Every exit from capture here came after the capture window.

- Entry with clk_smp or clk_est stopped was not run. Neither was a restart of pclk in test mode after an entry with pclk stopped, which would pass two pclk pulses to the APB root. An exit with scan_clk high is flagged by the monitor but was not run.

- The capture selects changed only while scan_en was high, and every capture window was 30 clk_smp cycles long.
