Release 2.1
===========

``signoff run signoff/abraxas_acq_2_1.toml --release`` ran in the clean clone
of run 26, on its layout and with the figures that run 26 had recorded, in
37 minutes beside other runs::

    SIGNOFF PASS abraxas_acq-2.1: 30 passed; not applicable: frozen, rebuilt, levels, faults

As in 2.0, the release counts only the bench's own runs: 27 of 30 mutants over
all modules and 18 of 20 in control logic are caught, above the bars of 26 and
14. The record check found every figure within 2% of run 26's. DRC ran the
kit's main rules and LVS passed with the memories as black boxes. Sign-off's
RTL check passed with 192 of 55,480 compare points, in the filter lanes' delay
line, resting on 20,000 random cycles rather than a proof; the project's own
equivalence check proved the routed netlist equal to the RTL (run 26).

Power and IR drop by corner
---------------------------

``signoff run signoff/abraxas_acq_2_1.power_fast.toml --only power,ir`` ran
the workload and the drop at the fast corner (1.32 V, -40 C), and a scratch
configuration of the same kind ran the power check alone at the slow corner
(1.08 V, 125 C), both on run 26's layout with their own output folders:

.. list-table:: Workload power and static drop from the chip's feed points
   :header-rows: 1

   * - Corner
     - Power
     - Drop, VDD
     - Drop, VSS
   * - slow, 1.08 V, 125 C
     - 76.70 mW
     - not run
     - not run
   * - typical, 1.2 V, 25 C (run 26)
     - 92.09 mW
     - 0.06% (0.72 mV)
     - 0.07% (0.84 mV)
   * - fast, 1.32 V, -40 C
     - 112.92 mW
     - 0.059% (0.78 mV)
     - 0.070% (0.92 mV)

The fast corner draws the most: switching and internal power grow with the
square of the supply, and leakage is 0.08 mW there. The drop stays far under
the 3% limit; its worst points are at the core tree's feeder buffers near
(1,604, 1,074) and (1,513, 1,077) um, as at the typical corner.

Hand-off views
--------------

``make THREADS=4 views check_views check_models`` ran on the same layout. The
first ``check_views`` failed: the timer lists the 218 spare flip-flops, whose
clock pins are tied, as unclocked register pins, which the check took for a
gap in the constraints::

    FAIL setup_check: There are 218 unclocked register/latch pins. spare_g000_dfrbp_1/CLK spare_g000_sdfrbp_1/CLK ...

The check now accepts an unclocked pin only where it is a spare's clock pin on
its group's tie net, notes their count, and fails on any other. Run again, it
read each mode at each corner alone with no other gap and the routed slack to
the picosecond::

    note: 218 spare flip-flops with their clock pins on their group's tie nets
    check_views func slow: 0 failed     (and func fast, shift slow, shift fast)
    check_views: PASS

``check_models`` misses on 2 of its 40 comparisons, both at the fast corner
with the input driven by ``sg13g2_buf_4``, the same limitation of the model
writer as in runs 17 and 25::

    fast   lane_data0*  setup     25 lane_data0[9]        0.4148   0.4134  -0.0014  lane_data0[20]      -0.0014  over 0.9 ps
    fast   lane_data3*  setup     25 lane_data3[18]       0.4460   0.4442  -0.0019  lane_data3[23]      -0.0019  over 0.9 ps

The models of 2.0 (run 25) and 2.1 were compared arc by arc for the
integration notes (Changes from release 2.0).

Continuous integration
----------------------

``.ci/run`` in a clean clone of d389dd2, with an empty home and build folder,
passed all 21 steps in 16 minutes, the function checks (lock, design, bench,
coverage, mutants) 533 s and the flow 179 s of them. The two new steps ran
the metal-only ECO stage on the drill's change against CI's own layout
(42 s, the same slack after the patch as run 27) and the drill's testbench on
the changed copy and on main's sources. Its DEF is byte for byte run 26's::

    ci: 21 passed, 0 failed

The kit's extra DRC rules
-------------------------

``signoff run signoff/abraxas_acq_2_1.extra_drc.toml --only drc`` ran the
kit's main and extra rules (patience 9) on the release GDS of run 26, alone
but for the CI run of the first 16 minutes, in 8,005 s::

    PASS  drc          3 of 3 items passed, 8005 s
            note: density was not checked

It found no marker. A first start of it was stopped after about 15 minutes to
leave memory for the drill's sign-off (run 27). Density was not checked, as
for every release: the chip fills over the block.
