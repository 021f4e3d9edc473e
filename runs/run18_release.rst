=======================
Run 18: release 1.1
=======================

Run 18 is the release run of tag ``v1.1``, commit ``080b9fe``. It ran in a fresh clone beside the
project, so the lock was compared (the limits and, for this release, the testbench), with ``build/`` a
link to an empty cache folder and an empty home folder: ``make signoff THREADS=8`` and then ``make views
THREADS=8``. ``make signoff`` builds every stage to GDS and the hand-off views, runs the sign-off command
on both modes and all three corners, then the SDC readback, the Liberty readback and the project's
checks. ``SIGNOFF_ARGS`` was empty, so the record check compared the figures with ``runs/signoff.csv`` of
run 17, and the command's ``--release`` option was not used.

The final DEF is byte for byte run 17's, and the hand-off SPEF equals the one made on run 17's layout
but for its date line, so ``images/run17_floorplan.png``, ``images/run17_routed.png`` and
``images/run17_clock_tree.png`` show this layout.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  slack        42 of 42 items passed, 873 s
    PASS  drc          3 of 3 items passed, 2243 s
    PASS  mutants      2 of 2 items passed, 2331 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS hfg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    files                 0 of 7 locked files are missing or changed
    setup/func/SS         0.065311 ns, u_fwd_table.g_entry[6].entry_busy$_DFF_P_/QN to u_fwd_table.used[5]$_DFF_P_/D
    output_setup/func/SS  0.036207 ns, u_tx_out.output_flit[258]$_DFF_P_/QN to tx_lane3_data[60]
    hold/func/FF          0.007177 ns, u_rx_elastic.output_flit[224]$_DFF_P_/QN to u_tx_out.output_flit[34]$_DFF_P_/SI
    hold/shift/FF         0.007177 ns, u_rx_elastic.output_flit[224]$_DFF_P_/QN to u_tx_out.output_flit[34]$_DFF_P_/SI
    drop/VDD              1.3206 % (at most 2), 9.24 mV at u_fwd_table.g_table[1].u_sram.u_macro
    drop/VSS              1.2794 % (at most 2), 8.96 mV at u_fwd_table.g_table[1].u_sram.u_macro
    lines                 99.839 % (at least 90), 1240 of 1242 covered
    branches              99.538 % (at least 90), 431 of 433 covered
    all                   29 of 30 caught (1 others proved equivalent, 1 set aside)
    control               20 of 20 caught (1 others proved equivalent, 1 set aside)
    die_area_um2          39044 (at most 39800)
    cell_area_um2         9006.4, recorded as 9006.4 (within 180)
    setup_slack_ns        0.036207, recorded as 0.036207 (within 0.0188)
    hold_slack_ns         0.007177, recorded as 0.007177 (within 0.0188)

Not applicable, with the command's reasons: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is compared), ``levels``
(one flat level), ``faults`` (no project fault is listed).

Readbacks
---------

The SDC readback read each mode at each corner in a fresh timer session on the hand-off netlist and
SPEF, with no warning about the constraints and every driver annotated::

    mode   corner  check  readback (ps)  sign-off (ps)  difference (ps)  status
    func   slow    setup           36.2           36.2             -0.0  compared
    func   slow    hold            21.0           22.1             -1.1  compared
    func   fast    setup           47.6           47.6             -0.0  compared
    func   fast    hold             7.2            7.2             +0.0  compared
    shift  slow    setup          855.3          855.3             +0.0  compared
    shift  slow    hold            22.1           22.1             -0.0  compared
    shift  fast    setup          893.1          893.1             -0.0  compared
    shift  fast    hold             7.2            7.2             +0.0  compared
    func_slow    55499 nets, 0 drivers unannotated, 0 partially annotated

The row of ``func`` hold at SS differs by 1.1 ps, within the readback's limit of 1.5 ps and over the
1 ps that was asked; its cause is the single reference pin of the plain SDC
(``runs/run16_18_outline_53.rst``). The Liberty readback passed at all three corners::

    liberty_readback: slow pins: PASS, 1857 pins in 31 buses against 1857 LEF pins and 1857 netlist port bits, 0 differences
    liberty_readback: slow timing, written: PASS, 3567 figures, 3563 within 5 ps, 4 explained, 0 beyond
    liberty_readback: PASS, slow typical fast

Project checks
--------------

All passed on the release layout, with run 17's figures::

    utilization_pct 52.87 (target 53.0, 52.5 to 53.5) PASS
    clock_skew_ps_slow 57.2 (limit 80) PASS
    clock_insertion_ps_slow 310.6 (limit 350) PASS
    tx_centre_ps_slow -11.1 (worst lane, limit +-80) PASS
    tx_centre_ps_fast -3.3 (worst lane, limit +-80) PASS
    idle_power_ratio_pct 13.5 (standard cells with clock tree, limit 15) PASS
    scan_chains_shifted 16 (of 16, each length and sequence as listed) PASS
    gate_unknown_output_samples 0 (epoch initialized, limit 0) PASS
    checks: all passed

The instance report gave run 17's counts: 52,334 instances without fill and taps, 2,948 hold
buffers, 875 of them register to register.

The whole run took 101 minutes: the flow to GDS and the views, 56 minutes of sign-off, and the
readbacks and checks.
