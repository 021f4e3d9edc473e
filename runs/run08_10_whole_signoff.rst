=======================================
Runs 08 to 10: whole sign-off passes
=======================================

Each run is a whole ``make signoff THREADS=8`` in a fresh clone with an empty ``build/`` and an empty
home folder: every stage to GDS and the hand-off views, the sign-off command on both modes and all three
corners, and the project's checks. Run 08 took commit ``35f102f``, run 09 commit ``602a734`` and run
10 commit ``1bb5f2e``, both with ``SIGNOFF_ARGS=--record``. The RTL, constraints and flow are the same in all three and as in run 07, and the
final DEF of each is byte for byte run 07's, so run 07's picture shows their layout. Run 09's clock tree
is in ``images/run09_clock_tree.png``.

Run 08
------

The sign-off command passed 27 checks and failed one::

    FAIL  record       19 of 25 items passed, 0 s
            fail cell_area_um2: 9454.1, recorded as 10268 (within 205)
            fail core_area_um2: 38058, recorded as 36624 (within 732)
    SIGNOFF FAIL hfg (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, ...

``runs/signoff.csv`` still held run 05's figures, and the outline has changed since. The clone lay
outside the project's workplace, so the lock comparison had nothing to read and was not applicable. Of
the project's checks, the idle-power check stopped, because the testbench of ``35f102f`` compared output
change times exactly and the final netlist's flops have 1 ps from clock to output. ``a337b80`` lets an
output change up to 50 ps after its edge. All other project checks passed.

Run 09
------

Run 09 ran in a clone beside the project, so the lock was compared, and wrote ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 692 s
    PASS  drc          3 of 3 items passed, 2475 s
    PASS  mutants      2 of 2 items passed, 2622 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of the report::

    setup/func/SS   0.062227 ns, snpreq_ready to u_snoop_if.queue_count[1]$_DFF_P_/D
    output_setup/func/SS  0.035426 ns, u_tx_out.output_flit[36]$_DFF_P_/QN to tx_lane0_data[36]
    hold/func/FF    0.000909 ns, snprsp_line[126] to u_snoop_if.answer_line[126]$_DFF_P_/D
    hold/shift/FF   0.004659 ns, u_race_tracker.g_entry[24].entry_number[7]$_DFF_P_/QN to ...entry_number[6]$_DFF_P_/SI
    drop/VDD        1.4776 % (at most 2), 10.3 mV at u_fwd_table.g_table[1].u_sram.u_macro
    drop/VSS        1.6413 % (at most 2), 11.5 mV at u_fwd_table.g_table[1].u_sram.u_macro
    lines           99.839 % (at least 90), 1240 of 1242 covered
    branches        99.538 % (at least 90), 431 of 433 covered
    all             29 of 30 caught (1 others proved equivalent, 1 set aside)
    control         19 of 20 caught (1 others proved equivalent, 1 set aside)

Not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing before an
ECO), ``antenna`` (the kit has no antenna rules; the flow's own antenna check found 0 violations),
``rebuilt`` (no committed view is compared), ``levels`` (one flat level), ``faults`` (no project fault
is listed), ``record`` (written, not compared).

.. list-table:: Project checks, run 09
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Limit
   * - core_clk skew
     - 33.9 ps
     - 33.4 ps
     - 80 ps
   * - core_clk insertion
     - 306.4 ps
     - 192.0 ps
     - 350 ps
   * - rx_fclk spread, worst lane / all lanes
     - 4.9 / 8.1 ps
     - 3.3 / 6.0 ps
     - 25 / 50 ps
   * - TX lane window, worst lane
     - 16.0 ps
     - 7.6 ps
     - 50 ps
   * - TX window centre, worst lane
     - -1.8 ps
     - +4.1 ps
     - +-80 ps

Utilization 53.04% and 1.39 times taller than wide, SLVT 1.3% of cells, 97.4% of flops behind clock
gates, an idle-power ratio of 13.8% (limit 15%), all 16 chains shifted, and no control output unknown
after any reset in the four-state simulations of the RTL and the synthesized netlist.

Run 10
------

Run 10 took the testbench as it landed after run 09: ``3196725`` replays two cases from the pipeline
model, and ``ee9ed0d`` checks the RX drain after an ``rx_rst_n`` release inside a core reset. It
renewed ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 218 s
    PASS  gatesim      24 of 24 items passed, 1311 s
    PASS  mutants      2 of 2 items passed, 2085 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hfg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 09's, and the record file did not change. The mutant check now catches 20 of
20 in control logic, where run 09 left the drain-handshake mutant; over all modules it catches 29 of
30, the survivor being an in-flight entry's parked flag that no port can show. Every project check passed again with
run 09's figures, except the idle-power ratio, which reads 14.0% against 13.8%, because its activity
comes from the changed testbench's idle and workload runs.

What was not checked
--------------------

Hold at FF is +0.9 ps, so the layout has almost no hold margin left for a later ECO.
