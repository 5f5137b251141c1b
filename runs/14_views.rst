Hand-off views read alone
=========================

The views of run 12's layout (frozen RTL, 13 taps, core clock trunk) were
rebuilt by ``make views`` from the routed database and then read with nothing
else loaded. Until then the views' constraints were plain copies of
``constraints/func.sdc`` and ``constraints/shift.sdc``. Both source the
sign-off command's helper from its installed path to find the register nearest
each clock's mean arrival, and the chip team has no such file. The clock and
Gray pointer reports were copied from the logs of earlier targets when those
were newer than the database, and left out with a message otherwise.

The views stage now reads each mode's constraints on the routed database with
both corners' libraries and the extracted parasitics, as the flow's final
stage does, and writes a copy in which the helper's line becomes
``set_propagated_clock [all_clocks]`` and each budget's reference becomes the
register clock pin that the helper chose on this layout. The timing models
are written from the functional copy without the port drivers, one corner to
a session. ``make views`` also runs the clock report in both modes and the
Gray pointer report, into ``build/views``. The shift-mode clock report has a
row for ``scan_clk`` over all six trees (2.570 ns insertion and 0.384 ns skew
at the slow corner, 1.242 and 0.263 ns at the fast one), and every Gray row
shows its limits. The final stage's report now gives the worst setup and hold
slack of each corner apart, which the views are held to. With 4 threads
``make views`` took 50 s, ``make check_views`` 7 s and ``make check_models``
46 s.

.. list-table:: Port budget references in the views' constraints
   :header-rows: 1

   * - Mode
     - Clock
     - Register clock pin
   * - func
     - core_clk
     - ``g_filter_lane[0].u_filter_lane.u_avg_ping.read_data[19]$_DFF_P_/CLK``
   * - func
     - pclk
     - ``u_apb_bridge.prdata[12]$_DFFE_PP_/CLK``
   * - shift
     - scan_clk
     - ``g_filter_lane[0].u_filter_lane.line_index_q[0]$_DFF_P_/CLK``

Standalone constraints
----------------------

``make check_views`` reads the views in a fresh timer session for each mode
and corner: the netlist, the kit's cell and memory Liberty of that corner, the
corner's SPEF and the mode's constraints. It fails on a constraint line that
sources, opens or runs a file, on any warning while the SPEF or the
constraints are read, on an unconstrained endpoint or other gap that
``check_setup`` lists, and on a worst slack more than 3 ps from the routed
database's (the final stage's report in func, the database read with the
committed constraints in shift). Inputs that drive nothing (``paddr[0]``,
``paddr[1]``, ``penable``), resets without an input delay that a path
exception bounds, and in shift the lane clocks, ``pclk`` and the lane and APB
resets, which the case analysis cuts off, are noted. The same target checks
the abstract and the netlist against each other::

    PASS netlist: 135579 instances, none of them physical-only
    PASS lef_pins: 451 signal pins, one for every port of the netlist, on Metal2 Metal3
    PASS lef_supply: VDD and VSS on TopMetal1
    PASS lef_obstructions: on {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    PASS lef_chip_layers: no shape on TopVia2 TopMetal2
    PASS standalone: abraxas_acq_func.sdc names no file
    PASS parasitics: abraxas_acq_slow.spef read without a warning
    PASS constraints: abraxas_acq_func.sdc read without a warning
    PASS setup_check: no unconstrained endpoint, clock or loop gap
    PASS slack: func slow setup slack 0.0987 ns, routed database 0.0987 ns, difference -0.0000 ns
    check_views: PASS

.. list-table:: Worst slack (ns), views read alone against the routed database
   :header-rows: 1

   * - Mode, corner
     - Setup, views
     - Setup, routed
     - Hold, views
     - Hold, routed
   * - func, slow
     - 0.0987
     - 0.0987
     - 0.2516
     - 0.2516
   * - func, fast
     - 2.2961
     - 2.2961
     - 0.0247
     - 0.0247
   * - shift, slow
     - 26.2699
     - 26.2699
     - 0.2518
     - 0.2518
   * - shift, fast
     - 28.2336
     - 28.2336
     - 0.0195
     - 0.0195

``make check_views_broken`` runs the same target on a copy of the views with
the transmit outputs' setup budget removed from the func constraints, a
TopMetal2 obstruction added to the abstract and a fill cell added to the
netlist, and passes only when each fault is reported::

    FAIL netlist: physical-only cells: sg13g2_fill_1 1
    FAIL lef_chip_layers: shapes on TopMetal2, which belong to the chip
    FAIL setup_check: There are 177 output ports missing set_output_delay. tx_armed ...
    FAIL unconstrained: 157 more, 177 in all
    check_views func slow: 21 failed
    check_views: FAIL

Timing models against the block
-------------------------------

``make check_models`` times lane 0 and lane 3 data, ``res_ready``,
``tx_fire`` and ``prdata`` twice at each corner: on the netlist with its SPEF,
and on a netlist that holds the timing model as one cell. Both read the
constraints that the models were written with, less the port budgets,
exceptions and uncertainty, and put a delay of 0 on each compared port. Each
figure follows from the slack: setup and hold of an input, late and early
clock-to-output of an output. The inputs are driven ideally, as when the
models were written, and then by ``sg13g2_buf_4``, which moves the models'
slew indices. A difference over 5 ps, or over 2% of the figure, fails.

The first comparison timed the model without derates and missed on every
output. The late clock-to-output of ``tx_fire`` came up to 156 ps short at the
slow corner (3.117 against 3.273 ns at ``tx_fire[11]``) and its early one up to
146 ps long, and those of ``prdata`` 75 and 72 ps, in the ratios 1.05 and 0.95
of the block's 5% derates. The inputs matched to 0.1 ps.
The models hold the derates in their setup and hold checks but not in their
clock-to-output arcs, which take the chip's cell derates as any other cell's
delays do. A chip that derates cells by 5%, as the block's constraints do,
times the models right, and one that exempts the block's cell would not. The
models are unchanged. The comparison now reads the derates for the model
too, and the integration notes state the rule.

.. list-table:: Model against block, largest difference over the ports of each arc (ps)
   :header-rows: 1

   * - Arc
     - Slow, ideal
     - Slow, driven
     - Fast, ideal
     - Fast, driven
     - Slow, model without derates
   * - lane_data0 setup, hold
     - 0.0, 0.0
     - -1.5, +2.1
     - 0.0, 0.0
     - -1.1, +1.6
     - 0.0, 0.0
   * - lane_data3 setup, hold
     - 0.0, 0.0
     - -1.5, +2.1
     - 0.0, 0.0
     - -1.2, +1.6
     - 0.0, 0.0
   * - res_ready setup, hold
     - 0.0, 0.0
     - -0.3, +0.8
     - 0.0, 0.0
     - +0.1, +0.5
     - 0.0, 0.0
   * - tx_fire late, early
     - +0.2, -2.6
     - +2.5, +2.0
     - +0.3, -0.1
     - +1.4, +0.9
     - -155.7, +145.5
   * - prdata late, early
     - +0.7, -0.3
     - +3.5, +2.4
     - +0.6, -0.3
     - +2.0, +1.1
     - -74.9, +71.7

The block's figures at the worst port, slow corner with ideal inputs:
``lane_data0[15]`` setup 2.028 ns, ``lane_data0[23]`` hold 0.693 ns,
``res_ready`` setup -0.067 ns and hold 1.538 ns, ``tx_fire[11]``
clock-to-output 3.273 ns late, ``tx_fire[14]`` 2.665 ns early,
``prdata[24]`` 1.584 ns late and ``prdata[20]`` 1.259 ns early. With the
fast model in place of the slow one (``make check_views_broken``) all ten
slow arcs fail, by 51 ps to 1.82 ns.

Not checked
-----------

- Both SPEF files hold the flow's one extraction, as the final stage reads it
  at both corners. The sign-off's own corner extractions are not in the views.
- The models cover functional mode and were compared at the four interfaces
  above only. Their reset arcs, which stand for the block's 5 ns maximum
  delay, were not compared.
- The antenna diodes would be left out of the parasitics together with the
  netlist, but this layout has none, so that step ran on nothing.
- The chip's grid was not connected to the abstract's TopMetal1 pins through
  its obstruction on the same layer in a chip-level run.
- CI does not build or check the views.
