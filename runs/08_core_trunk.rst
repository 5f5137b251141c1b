Core clock trunk
================

The plan builds core_clk as a trunk of pre-placed buffers from the port up
the macro-free filter column to a root, four branches and 16 taps, with the
tree builder below each tap. ``flow/clock_trunk.tcl`` does this when the flow
runs with ``CORE_TRUNK=1``: it reads the macros and their keep-outs into free
row spans, puts every trunk buffer on the nearest free site (checked by
``scripts/check_trunk.tcl``), gives the trunk nets double width and spacing
on Metal4 and Metal5, and hands the tap nets to the tree builder.

It does not meet the limits, so the delivered flow builds core_clk with the
tree builder alone (``CORE_TRUNK=0``, the default).

.. list-table:: Slow corner, same netlist, after routing
   :header-rows: 1

   * - Variant
     - Insertion (ns)
     - Skew (ns)
     - Macro offset (ns)
     - WNS / hold (ns)
     - Hold buffers
   * - tree builder alone
     - 2.628
     - 0.531
     - -0.250
     - +0.20 / +0.05
     - 1,735
   * - trunk, taps handed to the tree builder
     - skew 2.15 at the tree stage
     -
     -
     -
     -
   * - trunk, clock gates moved up their tap trees
     - 3.342
     - 1.475
     - -0.201
     - -0.13 / +0.01
     - 3,624
   * - trunk, feeders hung from the trunk
     - 2.475
     - 0.913
     - -0.045
     - -0.38 / +0.02
     - 8,940
   * - trunk, early taps delayed (the code as committed)
     - 2.510
     - 0.673
     - +0.021
     - -0.29 / +0.09
     - 7,555

The cause is the clock gates. 62 gates carry about 7,300 of the 16,135 core
registers, and with a list of nets the tree builder builds each gate's output
as a tree of its own and balances nothing across the list. The line gates of
lanes 0 and 1 (796 registers each, 1.4 to 1.6 ns from gate to register) stay
about 0.3 ns late, because no trunk point reachable from the south-edge port
is early enough for them. The SRAM clocks also lose the early arrival that
the macro read relies on (+0.02 ns against -0.25 ns). Not tried: a gate
placement that keeps every gate near its tap, and a port on another edge.
The trunk nets keep their rule but also route on Metal2 and Metal3, since the
global route stage gives no layer range per net.

Run 10 (10_trunk_signoff.rst) rebuilt the trunk on these findings: the gates stand
at the middle of their registers, the slow ones and the clock multiplexers hang from
feeders off the trunk, the taps share the sinks by a grid, and delay cells even out
taps, gates and multiplexers. It meets the limits, and the flow builds it by default.
