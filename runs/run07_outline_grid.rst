======================================
Run 07: outline, power grid and rule G1
======================================

Run 07 took commit ``43b18d4`` through the flow to GDS: rule G1 per set and ``CREDIT_BATCH`` reset to 2
(``7fe2bb5``), the outline fixed for 53% utilization, and the wider grid. It was judged by the sign-off
command's ``placement``, ``grid``, ``routing``, ``power``, ``ir``, ``slack`` and ``electrical`` checks and
by the project's checks. The same flow on the RTL and scripts of run 06 was rebuilt first on this machine as
the baseline (labelled run 06 below), and gave the same layout as run 06.

IR drop
-------

The baseline failed the drop check on both nets::

    fail drop/VSS: 2.0087 % (at most 2), 14.1 mV at u_fwd_table.g_table[1].u_sram.u_macro (83.617, 132.336)
    fail drop/VDD: 2.1794 % (at most 2), 15.3 mV at u_fwd_table.g_table[1].u_sram.u_macro (83.617, 132.72)

The segment currents that the check writes showed the cause. Above the middle in-flight table SRAM,
1.13 mA passed a single M5-M6 crossing of two cuts, about 6.7 mV, and the current before it ran up to
10.8 um along an M7 strap and 2 um along M6, about 3 and 2 mV more. The SRAM's own eight supply bars had
enough cuts to the three M5 straps above them. The grid now has M5 straps of 0.216 um, the next valid
width, which take three cuts at each crossing, and an M8-M9 mesh at half the pitch, which halves the M7
runs. M8 and M9 carry no signals.

Utilization
-----------

The baseline core was sized from the synthesized netlist with 8% for repair and came out at 55.0%. Scan,
the trees and repair grow the cell area by about 30% from synthesis. The outline is now fixed in the flow
settings from the baseline's final area (specification, section Main sizes), and run 07 reads 53.04%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06 (rebuilt)
     - Run 07
   * - Synthesized cells
     - 44,062
     - 44,307
   * - Cells after routing
     - 59,844
     - 59,762
   * - Core (um)
     - 161.676 x 226.530
     - 164.862 x 230.850
   * - Utilization (``check_outline.py``)
     - 55.04%
     - 53.04%
   * - IR drop, sign-off (VDD, VSS)
     - 2.18%, 2.01%
     - 1.48%, 1.64%
   * - Setup slack at SS, sign-off
     - not run
     - +35.4 ps
   * - Hold slack at FF, sign-off
     - not run
     - +0.9 ps
   * - core_clk skew, insertion at SS
     - not run
     - 33.9 ps, 306.4 ps
   * - TX lane window, centre at SS
     - not run
     - 16.0 ps, -1.8 ps
   * - Power at the workload (sign-off)
     - 47.3 mW
     - 47.3 mW

The other project checks passed on run 07: SLVT 1.3%, gated flops 97.4%, skew and insertion at FF 33.4
and 192.0 ps, RX spread 4.9 ps in a lane and 8.1 ps across lanes at SS, TX windows 7.6 ps at FF, the
shift of all 16 chains and the four-state reset simulation (no unknown control output).

What failed or was not checked
------------------------------

- The idle-power check stopped both times: first on an assertion of the new report list that fired
  before reset in four-state simulation (fixed in ``f82932c``), then because the testbench, run on the
  final netlist, flags an AXI4-Lite output that changes 1 ps after the ``cfg_clk`` edge. The cell models
  give each flop 1 ps from clock to output, and the testbench compares change times exactly. The ratio
  is therefore still not measured.
- Hold at FF is only +0.9 ps in sign-off, against +1.5 ps in the flow's own timer.
- The bench, mutants, coverage, gate simulation, equivalence, DRC and LVS were not run on this layout;
  the whole sign-off follows.

.. image:: images/run07_routed.png
   :width: 400
