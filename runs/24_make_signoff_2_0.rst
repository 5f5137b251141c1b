Release 2.0 from a clean clone
==============================

``make THREADS=8 signoff`` ran in a clean clone of commit 6709a91 with an
empty build folder under ``/var/cache``, as one command, and ended with
``make signoff: own checks and sign-off passed`` after 1,761 s (29 minutes):
the layout about 4 minutes, the own checks about 8 (the equivalence check most
of them) and sign-off 22::

    synth: done in 14 s          cts: done in 60 s             eco: done in 33 s
    place: done in 9 s           global_route: done in 33 s    final: done in 7 s
    detail_place: done in 3 s    detail_route: done in 12 s    gds: done in 24 s

The DEF is byte for byte the one of trial C in run 22, built from the same
flow in another folder.

Own checks
----------

Every own check passed::

    check_flow: 0 failed, 0 listed            (setup +0.109 ns slow, hold +0.044 ns fast, 0 router violations)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
    clock report: PASS                        (func and shift)
    Gray pointer report: PASS
    floorplan check: 0 failed                 (utilization 60.2%, regions 38.5 to 65.2% of 70%)
    check_trunk: all passed
    scan shift PASS: 20 chains, 19675 flops, 2168 cycles
    fourstate: PASS, 11 outputs known after reset
    PASS filter_lane_tb, PASS lane_deskew_tb, sequencer_tb: 1 passed, apb_regfile_tb: 1 passed, PASS record_tb
    check_macro_inputs: PASS
    check_tm2: PASS, 0 TopMetal2 shapes, 0 TM2.bR sites
    check_power_sources: PASS, signoff/abraxas_acq.sources.toml matches build/flow/final.def
    check_current_density_bad: PASS, the check failed on tests/cases/current_density
    current_density: PASS, 0 of 1685795 segments over their limit, worst ratio 0.4212 on Metal1

The worst current density is a 0.26 um Metal1 supply segment of a trunk
buffer's cell near (516, 1073) um, 0.11 mA against 0.26 mA; on the 1.1 layout
the worst was 0.21 of its limit.

.. list-table:: Clock report, slow corner (ns)
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
     - Limits
   * - core_clk, 16,256 registers and 21 memory clock pins
     - 2.715
     - 0.279
     - 3.0, 0.6
   * - lane_clk0 to lane_clk3, 832 registers each
     - 1.338 to 1.561
     - 0.105 to 0.207
     - 2.7, 0.5
   * - pclk, 91 registers
     - 0.961
     - 0.010
     - 

The Gray pointers spread by 0.124 ns at most and take 0.402 ns at most at the
slow corner (limits 1.0 and 5.0 ns).

Sign-off
--------

``signoff run signoff/abraxas_acq_2_0.toml --record``::

    SIGNOFF PASS abraxas_acq-2.0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_frame_cycles=512 bench_frame_period_cycles=831 synth_cells=93815 die_area_um2=6.6289e+06 core_area_um2=6.3597e+06 cell_area_um2=2.2992e+06 wire_length_um=7.3037e+06 power_mw=91.105 period_ns=7.8125 setup_slack_ns=0.14988 hold_slack_ns=0.053864 timed_endpoints=83560 exceptions=21 excepted_endpoints=855 max_delays_ns=5 die_aspect=1.5007

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19)
     - Release 2.0
   * - power, workload at the typical corner
     - 127.45 mW
     - 91.11 mW (goal at most 100 mW)
   * - clock, sequential, combinational, memory power
     - 38.0, 72.7, 13.2, 3.5 mW
     - 30.5, 44.1, 12.9, 3.5 mW
   * - setup slack, func at the slow corner
     - +0.329 ns
     - +0.150 ns
   * - hold slack, fast corner
     - +0.061 ns
     - +0.054 ns (func and shift)
   * - IR drop, VDD and VSS
     - 0.049%, 0.057% (fed over the TopMetal1 straps)
     - 0.070%, 0.078% (fed at the TopMetal2 crossings)
   * - synthesized cells
     - 113,150
     - 93,815
   * - cell area
     - 2.362 mm2
     - 2.299 mm2
   * - coverage, lines and branches
     - 99.2%, 99.0%
     - 99.2%, 99.0%
   * - mutants caught, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 18 of 20

The IR drop is reported at two clock buffers of trunk feeders in the middle of
the core (0.841 mV on VDD, 0.933 mV on VSS). The sign-off command wrote its 16
main figures to ``runs/signoff.csv`` as ``abraxas_acq-2.0``.

Four mutants survive: the deskew's not-ready bit 14, the register file's
skipped-frame saturation, the deskew's ``break_event_q`` without reset (all
three as in 1.1), and the filter lane's ``line_valid_q`` without reset, which
no port shows (specification, Mutants that no run catches). The extra
testbench catches the fifth of the draw, lane 0's clock multiplexer select,
in these development runs; at a release only the bench counts, and the bars
still pass.
