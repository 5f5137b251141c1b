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
``make layout_picture`` ran too.

Continuous integration from a clean clone
-----------------------------------------

``bash .ci/run`` in a clean clone of commit ``37e1242`` (this record's first
commit, with ``444c285`` below it), with an empty home and an empty build
folder under ``/var/cache``, passed 25 of 25 steps in 24.9 minutes. Its flow
step built the layout from synthesis on in 297 s and gave run 34's DEF byte
for byte (``4e4f363b1e35...``).

Sign-off
--------

In the same clone, brought to commit ``0c61189`` (records only after
``37e1242``), with an empty home, ``make THREADS=8 signoff`` found the layout
up to date, ran every own check and the sign-off, and ended::

    figures: ... power_mw=85.285 period_ns=7.8125 setup_slack_ns=0.33576 hold_slack_ns=0.035286 ...
    SIGNOFF PASS abraxas_acq-2.3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    current_density: PASS, 0 of 1692965 segments over their limit, worst ratio 0.3078 on Metal1
    make signoff: own checks and sign-off passed

    real    41m34.870s

Every figure equals run 34's.
