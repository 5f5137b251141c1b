Sign-off of the frozen layout
=============================

The layout built from commit df81111 (the frozen RTL of commit bfed268, 13
taps) went through the whole sign-off in both modes, with ``--record``. The
flow's own figures after routing were +0.13 ns setup and +0.04 ns hold. A
clean clone of the same commit rebuilt the layout with the same figures and
design area (4,045,386 um2) in its CI run.

The verdict::

    PASS  structure    7 of 7 items passed
    PASS  crossings    12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS abraxas_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 0.133 (macro read into its capture register)
     - 0.259
   * - func, typical
     - 1.781
     - 0.163
   * - func, fast
     - 2.303
     - 0.104
   * - shift, slow
     - 26.338
     - 0.259
   * - shift, fast
     - 28.439
     - 0.026 (``scan_in[1]`` to its chain's first flop)

Other figures: power 114.2 mW on the workload run at the typical corner;
static drop 0.046% on VDD and 0.037% on VSS, fed at every TopMetal1 supply
pin (the chip's own grid adds its drop on top); mutants 28 of 30 over all
modules and 19 of 20 in control logic; coverage 99.1% of lines and 99.0% of
branches; LVS compared 630,253 instances, 134,188 nets and 453 ports.

What the run did not cover: the kit's extra DRC rules (``[decks]
extra_rules = false``, as a release does above 10,000 cells) and the density
rules (no metal fill is drawn). The rtl check proves all but 192 of 55,117
compare points, which rest on 20,000 random cycles (registers behind the
filter lane's renamed pipeline arrays); the equivalence check of the routed
netlist against the RTL proves the whole design.

The project's own scripts passed on the same layout: clock report (core_clk
2.283 ns insertion and 0.397 ns skew at the slow corner, SRAM clock pins
included, macro offset -0.167 ns; lane clocks 1.17 to 1.31 ns and 0.05 to
0.06 ns), Gray pointer report (spread 0.080 ns, delay 0.443 ns at most),
floorplan check (0 failed, utilization 62.1%), scan shift simulation (20
chains, 19,554 flops), four-state check, macro-input check, TopMetal2 check
(no TopMetal2 shape) and the routed-design check.
