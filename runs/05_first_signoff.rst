First whole sign-off
====================

The layout of 11:16 (13 taps, 112,266 cells, the flow's own figures +0.20 ns
setup and +0.07 ns hold after routing) went through the whole sign-off in
both modes. The run was stopped after 84 minutes, while the kit's extra DRC
rules were still running on one core each; every other check had finished.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size (104,396 logic cells), bench (19 items), coverage,
       placement, antenna, crossings (13 items), equiv, mutants, grid,
       parasitics, corners, constrained, clocks, exceptions, sdc, macros,
       power, routing, ir, lvs (12 items)
   * - fail
     - structure, electrical, slack, gatesim, rtl
   * - not finished
     - drc, and the project checks after it

The failures and what followed:

- structure: ``penable`` unread. The bridge had been changed to start an
  access on ``psel`` alone, so that an access whose setup phase falls inside
  the APB reset is still taken (a bench finding). The input is listed under
  ``[[allow]]`` with that reason.
- electrical: 241 ports met logic without a buffer, and two scan links,
  driven by the smallest buffer across macros, reached 3.5 ns of slew and
  557 fF (limits 2.5 ns and 300 fF). The flow now buffers the ports after
  global placement, and the scan links use a buffer of drive 4.
- slack, shift mode: setup and recovery misses from ``core_rst_n`` (-1.91 ns
  and -1.46 ns, 464 endpoints), which in test mode resets every domain
  directly, and a 6 ps hold miss from ``scan_in[18]``. The tester holds
  ``core_rst_n`` inactive for the whole shift, so the shift constraints now
  hold it by case analysis; the port buffers cover the hold miss.
- gatesim: the test-mode run failed on the routed netlist only. There a
  shift really moves every register, the memory enables with them, and the
  firing table was changed. The interface now states that the memories are
  undefined after a shift and the host reloads them, and the bench does so.
- rtl: 128 registers differed, all behind the filter lane's unpacked pipeline
  arrays, which the sign-off reader takes as memories and renames. They are
  listed under ``[[retimed]]``; the equivalence check proves them (below).

The same pass showed that the repair steps had rebuilt 42 cones of logic and
copied registers, which left the equivalence check of the routed netlist
undecided on 719 points after 25 minutes. The flow now keeps the logic and
copies no register. The routed design then missed setup by 0.18 ns from
``res_ready`` into the record unit's fill counter, so the record unit takes
its reads off the counters from the registered read enable. After that the
routed design met setup (+0.20 ns) and hold (+0.05 ns), and the equivalence
check proved the routed netlist equal to the RTL in 30 s.

