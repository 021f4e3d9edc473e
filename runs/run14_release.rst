=======================
Run 14: release 1.0
=======================

Run 14 is the release run of tag ``v1.0``, commit ``7f2296f``. It ran in a fresh clone beside the
project, so the lock was compared, with ``build/`` a link to an empty cache folder and an empty home
folder: ``make signoff THREADS=8`` and then ``make views THREADS=8``. ``make signoff`` builds every
stage to GDS and the hand-off views, runs the sign-off command on both modes and all three corners,
then the SDC readback, the Liberty readback and the project's checks. ``SIGNOFF_ARGS`` was empty, so
the record check compared the figures with ``runs/signoff.csv`` of run 13, and the command's
``--release`` option was not used.

The final DEF is byte for byte run 13's, so ``images/run13_floorplan.png``,
``images/run13_routed.png`` and ``images/run13_clock_tree.png`` show its layout, and the hand-off
netlist equals the one of the project's own build.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 2032 s
    PASS  mutants      2 of 2 items passed, 2142 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    setup/func/SS         0.065317 ns, u_fwd_table.g_entry[1].entry_busy$_DFF_P_/QN to u_fwd_table.used[5]$_DFF_P_/D
    output_setup/func/SS  0.038926 ns, u_tx_out.output_flit[151]$_DFF_P_/QN to tx_lane2_data[19]
    hold/func/FF          0.006798 ns, u_snoop_if.answer_line[84]$_DFF_P_/QN to u_fwd_buffer.held_data[84]$_DFF_P_/D
    hold/shift/FF         0.006798 ns, u_snoop_if.answer_line[84]$_DFF_P_/QN to u_fwd_buffer.held_data[84]$_DFF_P_/D
    drop/VDD              1.4774 % (at most 2), 10.3 mV at u_fwd_table.g_table[1].u_sram.u_macro
    drop/VSS              1.6413 % (at most 2), 11.5 mV at u_fwd_table.g_table[1].u_sram.u_macro
    lines                 99.839 % (at least 90), 1240 of 1242 covered
    branches              99.538 % (at least 90), 431 of 433 covered
    all                   29 of 30 caught (1 others proved equivalent, 1 set aside)
    control               20 of 20 caught (1 others proved equivalent, 1 set aside)
    cell_area_um2         9039.4, recorded as 9039.4 (within 181)
    hold_slack_ns         0.006798, recorded as 0.006798 (within 0.0188)

Not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is compared), ``levels``
(one flat level), ``faults`` (no project fault is listed).

Readbacks
---------

The SDC readback read each mode at each corner in a fresh timer session on the hand-off netlist and
SPEF, with no warning about the constraints::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           37.0           38.9             -1.9  compared
    func   slow    hold            19.2           20.7             -1.5  compared
    func   fast    setup           52.2           53.3             -1.1  compared
    func   fast    hold            10.0            6.8             +3.2  compared
    shift  slow    setup          861.5          862.5             -1.0  compared
    shift  slow    hold            23.5           22.8             +0.7  compared
    shift  fast    setup          897.7          897.9             -0.2  compared
    shift  fast    hold            10.0            6.8             +3.2  compared

The hold rows at the fast corner differ by the extraction, as runs 11 to 15 describe. The Liberty
readback passed at all three corners::

    liberty_readback: slow pins: PASS, 1857 pins in 31 buses against 1857 LEF pins and 1857 netlist port bits, 0 differences
    liberty_readback: typical pins: PASS, 1857 pins in 31 buses against 1857 LEF pins and 1857 netlist port bits, 0 differences
    liberty_readback: fast pins: PASS, 1857 pins in 31 buses against 1857 LEF pins and 1857 netlist port bits, 0 differences
    liberty_readback: slow timing, written: PASS, 3567 figures, 3563 within 5 ps, 4 explained, 0 beyond
    liberty_readback: fast timing, written: PASS, 3567 figures, 3564 within 5 ps, 3 explained, 0 beyond
    liberty_readback: slow timing, signoff: PASS, 3567 figures, 680 within 5 ps, 2887 explained, 0 beyond

The "signoff" rows time the views with the sign-off command's port drivers. Most of their figures are
the ``core_clk`` difference that the integration notes explain (one pin capacitance for a long wire).

Project checks
--------------

Every project check passed (``checks: all passed``)::

    utilization_pct 51.95 (target 53, 51 to 55) PASS
    slvt_share_pct 1.8 (limit 25) PASS
    clock_gated_flops_pct 97.4 (limit at least 85) PASS
    clock_skew_ps_slow 53.7 (limit 80) PASS
    clock_insertion_ps_slow 309.1 (limit 350) PASS
    clock_skew_ps_fast 45.1 (limit 80) PASS
    clock_insertion_ps_fast 190.6 (limit 350) PASS
    rx_lane_spread_ps_slow 6.7 (worst lane, limit 25) PASS
    rx_spread_ps_slow 9.4 (all lanes, limit 50) PASS
    tx_window_ps_slow 15.5 (worst lane, limit 50) PASS
    tx_centre_ps_slow -6.4 (worst lane, limit +-80) PASS
    tx_window_ps_fast 9.0 (worst lane, limit 50) PASS
    tx_centre_ps_fast +3.2 (worst lane, limit +-80) PASS
    cell_power_mw_workload 10.052
    cell_power_mw_idle 1.413
    idle_power_ratio_pct 14.1 (standard cells with clock tree, limit 15) PASS
    scan_chains_shifted 16 (of 16, each length and sequence as listed) PASS
    check_floorplan: pass chain leaf order: each leaf's flops together in each chain, 13196 of 13778 links within one leaf
    reset_unknown_outputs 0 (RTL, limit 0) PASS
    reset_unknown_outputs 0 (hfg.v, limit 0) PASS
    gate_unknown_output_samples 0 (epoch initialized, limit 0) PASS

The instance report counted 3,506 hold buffers and 52,705 instances without fill and taps, as in
run 13. The whole run took 85 minutes: 5 to GDS, 1 more for the views, 54 of sign-off, 10 for the two
readbacks and 15 for the checks. A CI run of the same commit (``.ci/run`` in a clean clone with an empty
home folder) passed alongside it: 5 passed, 0 failed.

What failed or went unchecked
-----------------------------

- The open items of ``signoff/pending`` stand: utilization 51.95% under 52% with the smaller outline
  of run 15 not taken, the register-to-register hold buffers, and the hand-off SPEF and Liberty
  caveats that the integration notes give.
- ``make test-checks`` was not part of the run. Run on the same layout in the project's build folder,
  it showed that the lost-reset bad input had stopped applying to the RTL since ``CREDIT_BATCH``'s
  reset value changed, so that case passed quietly; ``9742ce1`` mends the input and makes the script
  fail when a patch does not apply, after which 13 of 13 cases failed as expected. The tag holds the
  old input.
- The command's ``--release`` option was not used.
