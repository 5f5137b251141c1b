Cut resistances of the technology LEF, sign-off passed
======================================================

Run 11 passed sign-off with 8 ps of hold on a path where the flow saw 0.11 ns.
Comparing the two parasitic files net by net, sign-off's gave every net 1.5 to
4 times the flow's resistance (``res_ready`` 114 against 42 ohm, a trunk branch
1,064 against 331 ohm) at about the same capacitance. The cause is the
platform's RC script, which sets Via1 to Via4 to 2 ohm a cut (2.0E-3 in its
kilohm units), where the technology LEF gives 2.2 to 22 ohm a cut and sign-off extracts with the LEF's.
Commit 5cc2961 keeps the LEF's cut resistances (``flow/rc.tcl``) in every
stage, the views and the own reports.

The layout built from commit 5cc2961 (frozen RTL, 13 taps, core clock trunk)
went through the whole sign-off in both modes, with ``--record``. The flow's
own figures after routing are now +0.10 ns setup and +0.02 ns hold, a little
more pessimistic than sign-off's; design area 4,094,500 um2; 242 trunk cells,
3,151 hold buffers.

The verdict::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       25 of 25 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
    figures: ... power_mw=122.57 period_ns=7.8125 setup_slack_ns=0.13071 hold_slack_ns=0.043952 ...
    SIGNOFF PASS abraxas_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 0.131 (macro read into its capture register)
     - 0.292
   * - func, typical
     - 1.950
     - 0.129
   * - func, fast
     - 2.425
     - 0.044 (a filter lane's write register to the scan input of its read
       buffer)
   * - shift, slow
     - 26.305
     - 0.292
   * - shift, fast
     - 28.429
     - 0.044 (the same path)

Other figures: power 122.6 mW on the workload run at the typical corner;
static drop 0.047% on VDD and 0.055% on VSS, fed at every TopMetal1 supply
pin; mutants 28 of 30 over all modules and 19 of 20 in control logic (the same
three survivors); coverage 99.1% of lines and 99.0% of branches; LVS compared
618,816 instances, 136,490 nets and 453 ports. Not covered, as before: the
kit's extra DRC rules (``[decks] extra_rules = false``) and density (no metal
fill).

The project's own scripts passed on the same layout: clock report (core_clk
2.570 ns insertion and 0.346 ns skew at the slow corner, 1.242 and 0.254 ns at
the fast one, SRAM clock pins included, macro offset -0.071 ns; lane clocks
1.12 to 1.29 ns and 0.03 to 0.11 ns), Gray pointer report (spread 0.069 ns,
delay 0.429 ns at most), check_trunk (242 of 242 cells on legal sites, 13 trunk
nets on the double rule), floorplan check (utilization 62.3%), scan shift
simulation (20 chains, 19,554 flops), four-state check, macro-input check,
TopMetal2 check, the routed-design check and the equivalence of the routed
netlist with the RTL.

With the cuts' resistance counted, the trunk reaches the root in 1.06 ns and
the tap outputs in 1.64 to 1.96 ns at the slow corner, and core_clk's
insertion rose from 2.42 to 2.57 ns against the 3.0 ns limit.
