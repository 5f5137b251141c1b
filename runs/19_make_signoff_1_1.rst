Release 1.1 from a clean clone
==============================

``make THREADS=8 signoff`` ran in a clean clone of commit 54c43d6 with an
empty build folder under ``/var/cache``, as one command. It rebuilt the 1.0
layout from the released sources, made the patched copy of the sources with
the five patches in ``eco/``, synthesized it, patched the released routed
database, ran the ECO and final stages, every own check on the patched layout
in the patched copy, and ``signoff run signoff/abraxas_acq_1_1.toml --record``.
It took about 53 minutes: the 1.0 flow 3 minutes, the patch 2, the own checks
8 (the equivalence check most of them) and sign-off 40::

    synth: done in 14 s          cts: done in 90 s             eco_synth: done in 18 s
    place: done in 12 s          global_route: done in 28 s    eco_cones: done in 36 s
    detail_place: done in 3 s    detail_route: done in 18 s    eco_patch: done in 9 s
                                 eco: done in 10 s             eco_repair: done in 18 s
                                 final: done in 9 s            eco_final: done in 8 s

The 1.0 DEF in ``build/flow`` is byte for byte the DEF of release 1.0 (runs
16 and 17), and the patched DEF in ``build/eco`` is the one of run 18.

Own checks
----------

Every own check passed::

    check_flow: 0 failed, 0 listed
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
    clock report: PASS                  (func and shift)
    Gray pointer report: PASS
    floorplan check: 0 failed           (the released placed database)
    check_trunk: all passed
    scan shift PASS: 20 chains, 19674 flops, 2168 cycles
    fourstate: PASS, 11 outputs known after reset
    PASS filter_lane_tb, PASS lane_deskew_tb, sequencer_tb: 1 passed, apb_regfile_tb: 1 passed, PASS record_tb
    check_macro_inputs: PASS
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites

The routed-design check read the patch stage's router log (0 violations)
and the ECO stage's (0 violations after its fanout repair). The equivalence
check proved the routed netlist of the patched layout against the patched RTL.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed, 481 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS abraxas_acq-1.1: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: own checks and sign-off passed

.. list-table:: Release 1.0 (run 16) and release 1.1 (this run)
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 19
   * - Setup slack, func slow (ns)
     - +0.329
     - +0.329
   * - Setup slack, shift slow (ns)
     - +25.848
     - +25.848
   * - Hold slack, func fast (ns)
     - +0.061
     - +0.061 (0.0613)
   * - Hold slack, shift fast (ns)
     - +0.061
     - +0.061
   * - Core clock insertion and skew, slow (ns)
     - 2.467 / 0.292
     - 2.466 / 0.292
   * - Lane clock insertion, slow (ns)
     - 1.20 to 1.39
     - 1.20 to 1.39
   * - Gray pointer spread and delay, worst (ns)
     - 0.072 / 0.411
     - 0.072 / 0.411
   * - IR drop VDD / VSS (%)
     - 0.049 / 0.057
     - 0.049 / 0.057
   * - Power (mW)
     - 127.4
     - 127.5
   * - Cell area (um2)
     - 2,361,750
     - 2,362,091
   * - Coverage, lines / branches (%)
     - 99.2 / 99.0
     - 99.2 / 99.0
   * - Mutants, all / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - Synthesized cells (sign-off's count)
     - 113,137
     - 113,150

Hold at the fast corner is at least run 16's, as the release asked. The frozen
check counted 300 cells added, 258 removed, 2 resized, 1 moved and 767 nets
rerouted, every removed and moved cell named under ``except`` (run 18). The
bench ran its 12 runs with the new parts in 18.9 s of simulation. The same
four mutants survive as in 1.0 (specification, Verification). Not run here:
the kit's extra DRC rules and the density rules, as in run 16.
