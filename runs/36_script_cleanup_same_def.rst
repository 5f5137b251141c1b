Script clean-up on the 2.3 layout
=================================

Commit ``444c285`` changes no setting and no step of the flow. It gathers code
that stood in several places:

- the reading of the technology and cell abstracts and of the Liberty views,
  repeated at the head of 21 flow and check scripts, into three procedures
  at the end of ``flow/settings.tcl`` (``read_cell_abstracts``,
  ``read_slow_libraries``, ``read_corner_libraries``);
- the walk from a clock net to its registers, which the tree stage and the
  trunk each had, into one procedure of ``flow/cts.tcl``;
- the serpentine walk of the scan stitch and of the chain order after the
  tree into ``flow/scan_walk.tcl``.

Layout
------

In a clone of the working tree with that change, with a new build folder under
``/var/cache`` holding only the synthesis result of run 34's build,
``make THREADS=8 gds`` ran every stage from the floorplan on (the settings
changed, so each stage's checksum did) in 4 min 25 s. The routed DEF is run
34's byte for byte (``4e4f363b1e35...``), as are the DEFs after detailed
placement and after the tree stage. The GDS differs only in that it was
written at another time.

Checks
------

``bash .ci/run`` with an empty home in that clone then passed 25 of 25 steps
in 19.3 minutes. Its flow step found the layout up to date; every other step
ran with the changed scripts: the floorplan, flow and trunk checks, the clock
and Gray pointer reports, the hold-cell table (1,088 cells, as in run 34) and
its bad case, the scan shift simulation on the routed netlist (20 chains,
no mismatch), the scan items and their bad case, the hand-off views with
``check_views`` (PASS), the drill's metal-only stage and the early sign-off.
``make layout_picture`` ran too. ``make signoff`` was not run on this commit;
its layout and checks are those above, and the sign-off it would run reads
the same DEF as run 34.

Continuous integration from a clean clone
-----------------------------------------

``bash .ci/run`` in a clean clone of commit ``37e1242`` (this record's first
commit, with ``444c285`` below it), with an empty home and an empty build
folder under ``/var/cache``, passed 25 of 25 steps in 24.9 minutes. Its flow
step built the layout from synthesis on in 297 s and gave run 34's DEF byte
for byte (``4e4f363b1e35...``).
