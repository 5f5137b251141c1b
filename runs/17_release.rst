Release 1.0: release bars, extra DRC rules and hand-off views
=============================================================

The layout of run 16 (commit 3acadd8, built in a clean clone) was taken
through the release bars, the kit's extra DRC rules and the hand-off views,
each in the same clone.

Release bars
------------

``signoff run signoff/abraxas_acq.toml --release`` passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  placement    3 of 3 items passed, 106 s
    PASS  bench        20 of 20 items passed, 150 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  crossings    12 of 12 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  grid         7 of 7 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 464 s
    PASS  electrical   19 of 19 items passed, 464 s
    PASS  slack        36 of 36 items passed, 472 s
    PASS  corners      12 of 12 items passed, 476 s
    PASS  macros       15 of 15 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 883 s
    PASS  clocks       25 of 25 items passed, 883 s
    PASS  exceptions   3 of 3 items passed, 884 s
    PASS  sdc          27 of 27 items passed, 884 s
    PASS  power        8 of 8 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  rtl          7 of 7 items passed, 1354 s
    PASS  lvs          12 of 12 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1449 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=512 bench_frame_period_cycles=831 synth_cells=1.1314e+05 die_area_um2=6.6289e+06 core_area_um2=6.3597e+06 cell_area_um2=2.3618e+06 wire_length_um=7.7154e+06 power_mw=127.44 period_ns=7.8125 setup_slack_ns=0.32882 hold_slack_ns=0.061141 timed_endpoints=82767 exceptions=21 excepted_endpoints=855 max_delays_ns=5 die_aspect=1.5007
    SIGNOFF PASS abraxas_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes that the run printed and that stand as limits of what it judged:
the DRC at a release of over 10,000 cells leaves out the kit's extra rules (run
below) and density was not checked; the kit's memories are black boxes in DRC
and LVS; the RTL comparison holds ``scan_en`` at 0 and leaves the scan outputs
out, and 1,656 of its 62,785 compare points (the filter lanes' ``line_q``
registers) rest on 20,000 random cycles rather than a proof, which the
project's own equivalence check of the routed netlist with the RTL covers in
full; the router's checker skips some LEF58_ENCLOSURE rules, which the
KLayout deck checks.

Extra DRC rules
---------------

``signoff run signoff/abraxas_acq.extra_drc.toml --only drc`` runs the
main and the extra rules (``[decks] extra_rules = true``, patience 9) on the
release GDS. The deck splits the extra rules into six parts that run side by
side, about 4 to 7 GB each.

A first run on this GDS, started beside the release run, was ended by the
machine's out-of-memory killer after about 25 minutes, with one part of six
done and no marker in it; its processes had been given the highest OOM score
so that the release run would be kept. A second run started after the release run had ended, beside a CI run,
and passed in 6,510 s (1 h 48 min), with 862 KLayout rules and no marker::

    PASS  drc          3 of 3 items passed, 6510 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL abraxas_acq (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The two longest parts of the extra rules took 5,648 and 6,068 s and 4 and 7 GB
(``Number of DRC errors for maximum rule set: 0`` in each part's log). The
kit's memories are black boxes here as in every DRC run, and density was not
checked, since no fill is drawn.

Before that, the same configuration ran on run 12's GDS. The main rules and
four of the six extra parts ended with no marker (``Number of DRC errors for
maximum rule set: 0`` in each part's log); the two longest parts were stopped
after about 100 minutes to free memory for run 16, and gave no result.

Hand-off views
--------------

``make THREADS=4 views check_views check_models`` in the clone built every
view (GDS, LEF, netlist, Liberty and SPEF at both corners, an SDC for each
mode) and the clock and Gray pointer reports. ``check_views`` passed: the
netlist holds 134,452 instances and no physical-only cell, the LEF 451 signal
pins on Metal2 and Metal3 with VDD and VSS on TopMetal1 and nothing on
TopVia2 or TopMetal2, and each mode at each corner read alone with no
warning, no unconstrained endpoint and the routed database's slack::

    PASS slack: func slow setup slack 0.2816 ns, routed database 0.2816 ns, difference +0.0000 ns
    PASS slack: func fast hold slack 0.0367 ns, routed database 0.0367 ns, difference -0.0000 ns
    PASS slack: shift fast hold slack 0.0312 ns, routed database 0.0312 ns, difference +0.0000 ns
    check_views: PASS

``check_models`` missed on one of its 40 comparisons (10 arcs at each corner, with ideal and
driven inputs) and stopped the make::

    fast   res_ready    setup      1 res_ready            0.0225   0.0220  -0.0005  res_ready  -0.0005  over 0.4 ps
    compare_models fast sg13g2_buf_4: 1 arcs over 5 ps or 2%

The check allows the smaller of 5 ps and 2% of the figure. The setup figure
of ``res_ready`` at the fast corner with a driven input is 22.49 ps, so 2%
allows 0.45 ps, and the model gives 22.00 ps. Every other comparison agreed
within 4.2 ps at both corners, with ideal and driven inputs.

The miss at res_ready
~~~~~~~~~~~~~~~~~~~~~

In the block, ``res_ready`` reaches the delay cell ``input22955`` over 8.7 fF
of wire and ends at ``u_record.queue_data_q[59]``, and core_clk reaches the
trunk's first buffer over 3.5 fF. Both sides of the comparison drive each
input with ``sg13g2_buf_4`` into the constraints' 20 fF port load.
``report_checks`` on the block reads (capacitance in pF, slew, delay and time
in ns)::

    0.03045    0.02961    0.01710    0.01710 ^ res_ready (in)
               0.02963    0.00061    0.01772 ^ input22955/A (sg13g2_dlygate4sd1_1)
    0.04027    0.03577    0.02022    7.83272 ^ core_clk (in)
               0.03585    0.00126    7.83397 ^ core_trunk_repeater_0/A (sg13g2_buf_16)
                         -0.12941    8.65555   library setup time
                                     7.79001   slack (MET)

and the model::

    0.03045    0.03066    0.01717    0.01717 ^ res_ready (in)
    0.04027    0.03672    0.02054    7.83304 ^ core_clk (in)
                         -0.02538    7.80766   library setup time
                                     7.79050   slack (MET)

The model's ``setup_rising`` table of ``res_ready`` has nine slew points on
each side, 0, 18.6, about 39 and 96.6 ps and then the kit's points up to
2.5 ns. Both driven slews lie between 18.6 and 39 ps, and the 25.38 ps in
the model's report is the table's linear interpolation there. The block, timed
with ideal sources at the four table points around the driven slews,
interpolates to its own figure there within 0.01 ps, so neither the index nor
the interpolation causes the miss. Two effects of how the model holds the port
nets do, and each was measured alone.

.. list-table:: Model against block, res_ready setup, fast corner (ps)
   :header-rows: 1

   * - Effect
     - Difference
   * - data tables at any nonzero slew of ``res_ready``
     - -0.19
   * - the driver into the lumped pin capacitance
     - -0.30
   * - both, as ``check_models`` reads it
     - -0.49

With ideal sources at the block's driven slews (29.6 ps on ``res_ready``,
35.8 ps on core_clk), the block gives 25.58 ps and the model 25.39 ps. At the
table's points the model equals the block where the data slew is 0 and is
0.18 to 0.19 ps under it at every other point (18.6, 39.2, 96.6 and, falling,
640.8 ps), at each clock slew tried. That is the wire from the port to
``input22955/A``, which the timer gives 0.43 ps for a step and about 0.6 ps
for any slew of 5 ps or more. The model keeps the step's value for every
slew. Along the clock slew the table agrees with the block exactly.

The model's pin capacitance is the whole port net as one capacitor, 10.45 fF
on ``res_ready`` and 23.53 fF on core_clk (rising), so the driver sees the same
30.45 and 40.27 fF as in the block but not the wire's resistance. Its delay
comes out 0.07 ps longer on ``res_ready`` and 0.32 ps longer on core_clk, and
with the slews, which are about 1 ps larger, this takes 0.30 ps off the
figure.

The writer has no option for slew points or port nets, only the corner or
scene and the names. Written again with ``set_input_transition 0.0186`` on
every input, or with the fast library's ``sg13g2_buf_4`` as driving cell, in
the constraints it reads, the fast model came out the same byte for byte (the
slow one too with the driving cell). Neither effect can be reduced in the view
stage, and the Liberty is not edited by hand, so the miss stays listed. At the
chip the model reads the setup at ``res_ready`` 0.5 ps short at the fast
corner, where the port has 2.16 ns of setup slack under its 4.3 ns budget.
Hold errs the other way (0.8 ps long). Nothing in the views changed, and
``check_views`` and the other 39 comparisons read as above.
