Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input
and failed there, then on the design.

Floorplan check
---------------

A copy of the placed database with the gain memory turned, one lane pin moved
to the east edge and one cell pushed into a keep-out::

    FAIL macro_placed: u_gain_fetch.u_gain_ram.u_macro PLACED inside the core
    FAIL keepouts: 1 cells inside a keep-out of 20 um, 40 um on the pin side
    FAIL pins: lane 0: 27 pins on edge W between 1633.9 and 2169.7, misplaced: {lane_data0[3]}
    floorplan check: 4 failed

The chain checks failed on the unstitched placement (chains and coverage) and
with the settings changed (domains and tails). On the 24-tap design the chain
length check failed for real: the core chains held 1,397 flops against the
plan's 1,300. At 13 taps the core domain has fewer flops.

Scan shift simulation
---------------------

A copy of the netlist with one flop left out of its chain::

    scan shift: chain 6 cycle 1397: scan_out 1, expected 0
    scan shift: chain  6 length 1397 compared 1397 mismatched  714
    scan shift FAIL: 1 of 20 chains

Clock and Gray pointer reports
------------------------------

With the core skew limit lowered to 0.3 ns and the lane insertion limit to
1.0 ns the clock report exits 2 (``3.00/0.30 FAIL skew``, ``1.00/0.50 FAIL
insertion``). A copy of the routed database with one leaf buffer cut off
exits 1 (``7 clock pins reach no clock port``). With the spread limit at
0.02 ns the Gray pointer report fails on lane 0's write pointer (0.061 ns).

Four-state outputs after reset
------------------------------

A copy of the sequencer without the reset of ``tx_mux_en``::

    fourstate: tx_mux_en unknown in 396 of 396 core cycles
    fourstate: FAIL, 1 outputs unknown after reset

TopMetal2 spacing
-----------------

A GDS with two wide TopMetal2 lines 3 um apart over 60 um::

    TM2.bR at (0.000, 10.000) (60.000, 13.000)
    check_tm2: FAIL, 2 TopMetal2 shapes, 1 TM2.bR sites

Asynchronous reset on macro inputs
----------------------------------

A netlist copy in which ``u_record.write_addr_q[3]`` takes the core reset::

    u_record.write_addr_q\[3\]$_SDFF_PP0_ RESET_B from sg13g2_mux2_1 u_core_reset_sync._02_
    check_macro_inputs: FAIL

On the design: ``12 macros, 3532 input pins, 367 registers in their fan-in``,
``0 registers with an asynchronous reset or set``, PASS.
