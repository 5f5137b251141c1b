Core clock trunk, sign-off passed
=================================

The layout built from commit 2f0aa44 (frozen RTL of commit bfed268, 13 taps,
core clock on the trunk, slews held under 1.0 ns) went through the whole
sign-off in both modes, with ``--record``: ``signoff run
signoff/abraxas_acq.toml --record``. The flow's own figures after routing were
+0.19 ns setup and +0.09 ns hold, design area 4,084,453 um2; 240 trunk cells,
20 feeders, 2,936 hold buffers.

The verdict::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       25 of 25 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... power_mw=122.54 period_ns=7.8125 setup_slack_ns=0.19612 hold_slack_ns=0.008052 ...
    SIGNOFF PASS abraxas_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 0.196 (macro read into its capture register)
     - 0.281
   * - func, typical
     - 1.931
     - 0.107
   * - func, fast
     - 2.418
     - 0.008 (``u_gain_fetch.host_wdata_q[17]`` to the scan input of
       ``u_regfile.forward_wdata_q[18]``)
   * - shift, slow
     - 26.482
     - 0.274
   * - shift, fast
     - 28.517
     - 0.008 (the same path)

Other figures: power 122.5 mW on the workload run at the typical corner
(114.2 mW in run 09, before the trunk's delay cells and the slew repair);
static drop 0.048% on VDD and 0.071% on VSS, fed at every TopMetal1 supply
pin; mutants 28 of 30 over all modules and 19 of 20 in control logic, with the
same three survivors as run 09; coverage 99.1% of lines and 99.0% of branches;
LVS compared 620,372 instances, 135,161 nets and 453 ports.

What the run did not cover: the kit's extra DRC rules (``[decks] extra_rules
= false``) and the density rules (no metal fill is drawn), as in run 09.

The project's own scripts passed on the same layout: clock report (core_clk
2.423 ns insertion and 0.292 ns skew at the slow corner, 1.080 and 0.140 ns at
the fast one, SRAM clock pins included, macro offset -0.073 ns; lane clocks
1.08 to 1.36 ns and 0.02 to 0.09 ns), Gray pointer report (spread 0.052 ns,
delay 0.425 ns at most), check_trunk (240 of 240 cells on legal sites, 13 trunk
nets on the double rule), floorplan check (utilization 62.3%), scan shift
simulation (20 chains, 19,554 flops), four-state check, macro-input check,
TopMetal2 check, the routed-design check and the equivalence of the routed
netlist with the RTL.

Weaknesses left: hold at the fast corner has 8 ps of margin on a scan-input
path from a feeder's gate to a tap (the flow's own figure for it is +0.11 ns:
sign-off's extraction gives the trunk's long branch wires 0.08 to 0.14 ns more
delay than the flow's). A hold margin of 0.2 ns at the route stage, tried on the
same netlist, inserted 13,686 hold buffers in place of 864 and 2.8% more design
area, so it was not kept. The macro clocks come 0.07 ns early on average against the plan's 0.2 to 0.4 ns.
Hanging them three levels above their registers' leaves (a trial on the same
netlist) brought them 0.10 ns early but raised the skew to 0.49 ns and cut
setup to +0.12 ns, so the flow keeps two levels.

Run 12 found the cause of the hold gap: the flow counted every via at 0.002
ohm. With the technology LEF's cut resistances, sign-off gives 44 ps of hold
(12_via_resistance_signoff.rst).
