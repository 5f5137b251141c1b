Metal-only ECO drill on release 2.1
===================================

The drill is a change of the APB bridge kept outside main's RTL
(``eco/drill/refused_irq.patch``): an access refused because the core is in
reset raises ``irq`` until an access completes without error. It adds one
register in the ``pclk`` domain (``u_apb_bridge.refused_q``) and changes the
term that drives the ``irq`` port. ``make drill`` in the clean clone of run 26
(commit 54ac25c, whose flow and layout are those of 8acbc36) put it on the
spare cells of run 26's routed layout and then ran the drill's checks. The run
took about two minutes::

    eco_sources: 1 patches applied in build/drill/src
    eco_synth: done in 21 s
    eco_cones: done in 10 s
    metal_eco: done in 54 s
    metal_eco_gds: done in 24 s

The patch
---------

The changed netlist differs from the released one at four endpoints: the
``irq`` port and the new register's ``D``, ``CLK`` and ``RESET_B``. Of the
new cones, three nets equal released nets (proved by the SAT sweep) and are
taken from the layout; the rest maps onto seven spare gates::

    endpoints: 64194, differing or added: 4
    added registers: u_apb_bridge.refused_q
    cells in the new cones below the cut: 7, nets cut at released nets: 3 (proved equal), rejected by the proof: 0
    spare cells for the cones: 7 sg13g2_a21oi_1 1 sg13g2_inv_1 1 sg13g2_nor2_1 3 sg13g2_o21ai_1 2

.. list-table:: Spares used, with the farthest layout driver that each reads and the distance from the patch's centre (x plus y, um)
   :header-rows: 1

   * - Spare
     - Role
     - Farthest driver
     - From the centre
   * - ``spare_g086_dfrbp_1``
     - register ``u_apb_bridge.refused_q``
     - 139.3
     - 64.9
   * - ``spare_g086_a21oi_1``
     - next state of the register
     - 46.4
     - 41.4
   * - ``spare_g086_nor2_1``
     - state decode
     - 44.2
     - 39.2
   * - ``spare_g086_inv_1``
     - state decode
     - 
     - 31.8
   * - ``spare_g086_o21ai_1``
     - clear term
     - 8.0
     - 43.8
   * - ``spare_g088_o21ai_1``
     - next state of the register
     - 213.3
     - 247.4
   * - ``spare_g087_nor2_1``
     - ``irq`` or term
     - 159.9
     - 221.5
   * - ``spare_g098_nor2_1``
     - ``irq`` and ``test_mode`` term
     - 2,243.8
     - 246.1

A group holds one NOR, so the three NOR gates come from groups 86, 87 and 98,
the nearest three; the second OAI from group 88. The last NOR reads
``test_mode``, whose nearest copy with a load to spare is a net driven from
the port's buffer 2.2 mm away; it is timed in both modes. The register's clock
pin went to ``clknet_leaf_7__2071_``, a leaf of the ungated ``pclk`` tree
found from a neighbour's clock pin, and its reset pin to ``_2111_``, a net of
the synchronized APB reset that also resets ``pready``, ``pslverr`` and
``state_q[2]``, found the same way. The ``irq`` port's buffer now reads the
new term, and the old AND gate stays in place with no load.

Routing and the base layers
---------------------------

25 nets were routed again: the eight new nets (seven gate outputs and the
register's output), the ``pclk`` leaf, the reset net, the outputs of the three
state registers, of ``pslverr`` and of the ``irq`` synchronizer, the buffered
``test_mode`` net, the old term's net (now without load) and the eight tie
nets that gave up pins. Detailed routing
ended with no violation, and check_antennas found none. The stage compared
every instance's master, place and orientation before and after (608,520
instances with fill and taps) and found no change.

Timing
------

.. list-table:: Slack on extracted wires (ns), from the stage's report
   :header-rows: 1

   * - Mode and corner
     - Before
     - After
   * - func, slow: setup, hold
     - +0.178, +0.280
     - +0.178, +0.280
   * - func, fast: setup, hold
     - +2.237, +0.033
     - +2.237, +0.033
   * - shift, slow: setup, hold
     - 
     - +26.485, +0.157
   * - shift, fast: setup, hold
     - 
     - +28.292, +0.033

The new register's paths meet with 17.30 ns of setup and 0.37 ns of hold to
spare on the 20 ns ``pclk``. The ``pclk`` tree went from 91 to 92 registers,
its insertion from 0.954 to 0.958 ns at the slow corner with the skew at
0.008 ns (clock report).

Checks on the patched layout
----------------------------

``make drill`` also ran, on the patched layout and the changed copy::

    scan shift PASS: 20 chains, 19675 flops, 2168 cycles
    clock report: PASS                        (func and shift; 217 spare clock pins on their ties)
    fourstate: PASS, 11 outputs known after reset
    refused_irq PASS                          (the drill's testbench on the changed copy)
    refused_irq_tb fails on the released rtl/ as expected

The drill's testbench (``eco/drill/refused_irq_tb.sv``) runs the bridge and
register file: refused accesses in core reset raise ``irq``, a second one
keeps it, an access refused by the register file neither raises nor clears
it, a good access drops it within two ``pclk`` cycles, a core interrupt still
shows as before, and ``presetn`` clears it. On main's bridge five of its
checks fail. The new register is not on a scan chain, so one of the 19,676
flip-flops is neither loaded nor observed by scan.

Sign-off
--------

``signoff run signoff/abraxas_acq_2_1_drill.toml --only
logic,timing,layout,decks,project --out build/signoff/drill``. A first run
was killed by the kernel for want of memory when other runs started beside it;
the second ran in 25 minutes::

    PASS  frozen       8 of 8 items passed        (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25)
    PASS  equiv        6 of 6 items passed        (19676 of 19676 registers' next states proved equal to the synthesised netlist)
    PASS  rtl          7 of 7 items passed        (0 differences from the RTL in 64 random runs of 20000 cycles)
    PASS  structure, crossings, placement, grid, macros, routing, antenna, parasitics, electrical, corners, slack,
          clocks, exceptions, constrained, sdc, power, ir, drc, lvs, lock, size
    ERROR goals        4 of 5 items passed        (this run measured no figure bench_frame_cycles)
    ERROR record       0 of 1 items passed        (runs/signoff.csv has no row for abraxas_acq-2.1-drill)
    SIGNOFF FAIL abraxas_acq-2.1-drill (not signed off): 24 passed; failed: goals, record; not applicable: rebuilt,
          levels, faults; not run: design, bench, coverage, mutants, gatesim
    figures: synth_cells=93873 power_mw=92.092 setup_slack_ns=0.20693 hold_slack_ns=0.051166 timed_endpoints=83563 ...

Every check of the logic, timing, layout and decks groups passed. The frozen
check held base layers, placement, ports, pins, pin order and outline, and
the wires and vias on TopVia1 and TopMetal1, against run 26's routed DEF. Its
clock tree item was not asked for, since the drill adds a sink. Equivalence
proved the patched layout equal to the changed RTL's netlist at every
register, the spare flip-flop paired with ``u_apb_bridge.refused_q`` by its
function, and the rtl check against the changed RTL. The two failures follow
from what was left out: the goal ``bench_frame_cycles`` is measured by the
bench, and the drill is a drill, not a release, so its figures were not
recorded. Setup and hold at sign-off are those of run 26 to the picosecond;
power rose by 5 uW.

Left out, and why: the bench, coverage, mutants and gate simulation (the
function group). The locked bench checks 2.0's function, to which the drill's
change is a departure, and the drill's own testbench shows the change. The
project's own equivalence check was not run on the patched layout, since its
job rests on hints from main's synthesis; sign-off's equiv and rtl compare the
patched layout with the changed netlist and RTL.
