Second sign-off, stopped
========================

The layout built after the fixes of run 05 (port buffers, drive-4 scan link
buffers, repair that keeps the logic) went into a whole sign-off, which was
stopped after 16 minutes once the timing checks had reported, so that the
next layout could go in at once.

Three failures were left:

- crossings: the shift-mode crossing entry for ``core_rst_n`` matched nothing,
  because the reset is now constant in shift. The entry was removed.
- electrical: 12 ports met logic without a buffer (``lane_data0[13]``,
  ``scan_in[0]`` and others). The port buffers had been inserted after
  global placement, but setup repair took some of them out again.
- slack: hold in shift mode at the fast corner, -30 ps from ``scan_in[1]``
  to the first flop of its chain, three endpoints in all. Those scan inputs
  were among the ports whose buffers had gone.

Repair now keeps the port buffers (``set_opt_config -keep_port_buffers 1``).
Structure, equivalence, mutants, coverage, the bench, placement, antennas,
the grid, macros, parasitics and corners passed in this run; the core clock
reached 2.63 ns of insertion and 0.53 ns of skew.
