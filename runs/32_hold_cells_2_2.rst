Hold-repair cells of the 2.2 layout
===================================

The hold repair of the 2.2 flow (after the clock tree, after global routing
and in the ECO stage) left 5,921 cells named ``hold*`` in the routed block:
4,181 ``sg13g2_buf_1``, 1,697 delay cells (``dlygate4sd1_1``, ``sd2_1`` and
``sd3_1``) and 43 larger buffers. ``make hold_cells`` sorts them by the pins
that end their chains, by the unit of those pins and by the mode whose hold
checks fail without them. It ran on the 2.2 build's routed database and
extraction, with the constraints of commit 1e09c55 (unchanged since 8e35cc7),
in 30 s on four threads::

    make hold_cells FLOW_DIR=<2.2 build>/flow CHECK_DIR=<own folder>/checks THREADS=4 \
      SDC=<copy of constraints/func.sdc> SHIFT_SDC=<copy of constraints/shift.sdc>

    5921 hold-repair cells, 5215 end pins
    worst hold slack on extracted wires, func: fast 0.035, slow 0.280 ns
    worst hold slack on extracted wires, shift: fast 0.031, slow 0.150 ns
    hold cells: PASS, 5921 hold-repair cells classified

Method
------

Each chain is followed from a hold-repair cell through further hold-repair
cells, buffers, inverters and delay cells to the pins that end it. The script
stops with an error where a cell drives no net or no load, reaches a clock pin
or an inout port, or ends at a cell that is neither in the kit nor one of the
SRAMs. It also stops where fewer cells than expected carry the prefix, and
where the database, parasitics or constraints file is missing. It was seen
failing on the case in ``tests/cases/hold_cells_bad``, a small netlist whose
delay cell ``hold2`` drives an open net, and ``make hold_cells_bad`` passes on
that failure::

    hold cells: FAIL, hold2 (sg13g2_dlygate4sd3_1) drives no load
    hold_cells_bad: PASS, the script stopped on hold2 of tests/cases/hold_cells_bad

Every hold-repair cell is then taken out of the netlist at once (by an
explicit list, checked against the instance count before and after), and the
hold slack through each end pin is timed again. The wires without the chains
are estimated from the placement, so the script times three states in each
mode at both corners: extracted wires with the chains, estimated wires with
the chains, and estimated wires without them. The slack without a chain is
the last of these plus the difference between the first two, end by end,
which keeps the clock trees at their extracted delays. A cell is needed in a
mode where an end of its chain has negative slack without the chains at the
fast or the slow corner. The database on disk is not changed.

The estimates and the extraction agree well in the median but not at every
end::

    func  fast   5214 ends, extracted minus estimated slack: min -0.344, median +0.000, max +0.245 ns
    func  slow   5214 ends, extracted minus estimated slack: min -0.556, median -0.005, max +0.351 ns

Results
-------

.. list-table:: Hold-repair cells by the kind of pin that ends their chain and the mode that needs them
   :header-rows: 1

   * - Kind
     - Functional
     - Scan shift
     - Both
     - Neither
     - Total
   * - scan data (``SCD``)
     - 0
     - 0
     - 354
     - 3,771
     - 4,125
   * - data (``D``)
     - 0
     - 12
     - 43
     - 423
     - 478
   * - ``SCD`` and ``D``
     - 0
     - 0
     - 50
     - 118
     - 168
   * - SRAM input
     - 0
     - 0
     - 726
     - 201
     - 927
   * - output port
     - 0
     - 0
     - 0
     - 167
     - 167
   * - other
     - 0
     - 0
     - 30
     - 26
     - 56
   * - total
     - 0
     - 12
     - 1,203
     - 4,706
     - 5,921

The 2.2 constraints time the hold of ``SCD`` in operation too, as the case
value of ``scan_en`` does not switch those checks off, and the scan paths have
the same slack in both modes. Every scan-data chain that is needed in shift is
therefore needed in operation as well, and the "both" column holds them. The twelve ``D`` cells needed in shift alone are
on the lane inputs into the lane buffer words (slack 1.505 ns without them in
operation, -0.038 ns in shift). The "other" cells have ends of more than one
kind (12 reach an SRAM input and an ``SCD``) or end at a gate input of the
logic (``A1``, ``A2``, ``B``). No chain ends at a reset, a scan enable or a
clock gate's ``GATE``. The output port cells drive 112 ports: 90
``tx_delay``, 16 ``tx_fire``, four ``res_data``, ``res_valid`` and
``res_last``.

.. list-table:: Worst hold slack without the chains (ns)
   :header-rows: 1

   * - Class
     - Func, fast
     - Func, slow
     - Shift, fast
     - Shift, slow
   * - scan data
     - -0.185
     - 0.014
     - -0.185
     - 0.015
   * - data
     - -0.058
     - 0.110
     - -0.058
     - 0.023
   * - ``SCD`` and ``D``
     - -0.185
     - 0.014
     - -0.185
     - 0.015
   * - SRAM input
     - -0.438
     - -0.880
     - -0.438
     - -0.880
   * - output port
     - 0.114
     - 0.349
     - 0.133
     - 0.382
   * - other
     - -0.275
     - -0.638
     - -0.275
     - -0.638

By unit, the sequencer holds 1,781 cells (1,702 on scan data), the filter
lanes 447 to 693 each (138 to 207 on the averaging SRAMs), the gain fetch 771,
the record 273, the compression slices 70 to 130, the register file 121, the
deskew 48, the APB bridge 19 and the lane buffers 8 to 13. Another 37 cells
have ends in more than one unit. ``hold_cells.rpt`` has the full unit table,
and ``hold_cells.csv`` a line for each cell.

Of the 4,706 cells needed in neither mode, most keep an end within the flow's
margins: the median slack without the chain is 0.074 ns on scan data and
0.092 ns on data, against the 0.1 ns margin of 2.2's clock tree and global
route repairs, and 519 of them end under the ECO stage's 0.03 ns floor at the
fast corner. The clock tree and global route stages of 2.2 put 0.15 ns of hold
uncertainty on the SRAM clock pins, 0.1 ns more than the constraints, on top
of that margin: 147 of the 201 SRAM cells in this column end under 0.2 ns
without their chain.

A count taken before this script gave 4,125 cells on scan data alone, 465 on
data alone, 168 on both and about 100 on the transmit and result outputs. The
scan data and the mixed figures agree. The script finds 478 on data alone,
13 more, and 167 cells on the outputs, whose chains end at 112 ports. The
cause of the 13 was not looked into.

Not checked
-----------

The slack without the chains rests on placement estimates of the changed nets
and on the assumption that the estimate's error at an end is the same with
and without its chain. Neither the rerouted nor the re-extracted design was
timed, nor setup without the chains. All chains are taken out together, so a
cell is judged with every other chain also gone. Crosstalk was not timed. The
figures only sort the cells; they do not show that a cell needed in neither
mode can be taken out with its margin kept.
