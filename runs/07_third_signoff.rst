Third sign-off, stopped
=======================

The layout with repair that keeps the logic and the record unit's counter
fix (flow figures +0.13 ns setup and +0.07 ns hold) went into a whole
sign-off, stopped after 22 minutes in the DRC deck, once it was clear that
the layout had to change.

Passed: lock, design, size, bench, coverage, structure, placement, antenna,
equiv, crossings (12 items), grid, mutants, parasitics, corners, clocks,
constrained, exceptions, sdc, power, routing, gatesim (22 items, the
test-mode run included) and ir.

Failed:

- electrical, port_buffers: still 12 ports without a buffer
  (``lane_data0[16]``, ``scan_in[0]``, ``scan_in[15]`` and others). The
  scan inputs had never had one, since ``buffer_ports`` passes over ports
  that the functional constraints leave without a path, and the tree stage's
  repair had taken out the rest despite ``-keep_port_buffers``.
- slack, hold in shift mode: -0.111 ns at the fast corner, -0.084 ns
  typical and -0.019 ns slow, from ``scan_in[0]`` and ``scan_in[1]`` to the
  first flop of their chains.

The flow now gives every bare port a buffer after placement and again before
global routing, where repair removes no buffer (removing no buffer in the tree
stage as well cost 0.09 ns of setup), and every chain starts behind a delay
cell (``sg13g2_dlygate4sd3_1``). The slack and electrical checks of that
layout passed (36 and 19 items), and it is run 09.
