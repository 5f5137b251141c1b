IR drop from the chip's feed points
===================================

Release 1.1's IR drop (0.049% VDD, 0.057% VSS) was measured with the block
fed along the whole length of every TopMetal1 strap, sign-off's default. The
chip will feed the block from TopMetal2 straps that run east to west across
it, through TopVia2 arrays where they cross the block's TopMetal1 straps. The
straps chosen are 10 um wide at a pitch of 100 um a net, VDD at y = 50 +
100k um and VSS at y = 100 + 100k um from the block's origin (integration
notes, Power).

The pitch hardly matters to the block. A TopMetal1 strap (4 um, 0.021 ohm a
square, 5.25 mohm per um) collects about 0.84 uA per um of its length, so the
drop midway between two feed rows P apart, i r P\ :sup:`2` / 8, is 5.5 uV at
P = 100 um and 0.55 mV at 1,000 um. The pitch is set by the chip's own drop
along its straps, about 0.25% across the block at 100 um if each strap is fed
from both ends (an estimate, not measured), twice that at 200 um.

``scripts/power_sources.py`` wrote the crossings from release 1.1's routed
DEF (1,302 for VDD, 1,240 for VSS), and a scratch configuration of the 1.1
clone, its base configuration with those sources, ran
``signoff run ... --only power,ir`` once (18 minutes)::

    PASS  ir           2 of 2 items passed, 1092 s
            note: static, with ideal supplies: VDD at the 1302 points of power.sources; VSS at the 1240 points of power.sources
    drop/VDD  0.049167 % (at most 3), 0.59 mV at core_trunk_feeder_10_0 (507.6, 29.732)
    drop/VSS  0.0585 % (at most 3), 0.702 mV at core_trunk_feeder_5_0 (519.6, 34.409)
    total     127.5 mW on the run test=workload,verilator+error+limit+100000, mode func, corner typ_1p20V_25C

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed over the TopMetal1 straps (run 21)
     - Fed at the TopMetal2 crossings
     - Limit
   * - VDD
     - 0.0486% (0.583 mV)
     - 0.0492% (0.590 mV)
     - 3%
   * - VSS
     - 0.0566% (0.679 mV)
     - 0.0585% (0.702 mV)
     - 3%

The feed points add 7 uV on VDD and 23 uV on VSS. The worst cells are the
same two clock buffers near the south edge in both runs, so the drop rests on
the via stacks and rails under the straps.

Current density
---------------

``scripts/check_current_density.py`` reads sign-off's ``ir/VDD.current.csv``
and ``ir/VSS.current.csv`` (amperes a segment) with the routed DEF and the
LEFs, takes each wire's width and each via's cut count from the shapes under
it, and holds them to the kit's ``DCCURRENTDENSITY`` (mA per um of width, mA
per cut). On the run above::

    current_density: PASS, 0 of 1708067 segments over their limit, worst ratio 0.2125 on Metal1

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst ratio, fed over the straps
     - Worst ratio, fed at the crossings
   * - Metal1
     - 0.2124
     - 0.2125
   * - Via1 to Via4
     - 0.0161
     - 0.0160
   * - Metal4
     - 0.0018
     - 0.0019
   * - Metal5
     - 0.0023
     - 0.0024
   * - TopVia1
     - 0.0115
     - 0.0114
   * - TopMetal1
     - 0.0000 (the straps are the sources)
     - 0.0021 (0.128 mA of 60 mA)

Its first run on the real files could not judge 52,488 segments (Metal1
segments drawn diagonally across a cell's pin shapes, and vias whose solver
nodes lie outside the via) and failed; those now take the narrowest side of
the shapes under their ends and the vias that touch the segment, which can
only raise a ratio.

Failures seen on purpose: on ``tests/cases/current_density`` (one Metal1
segment of 0.48 mA on a 0.44 um rail, whose limit is 0.44 mA) the check
printed ``current_density: FAIL, 1 of 7 segments over their limit, worst ratio
1.0909 on Metal1`` and exited 1, which ``make check_current_density_bad``
expects. In scratch copies it exited 2 on a missing csv, a short line, a wrong
header, an empty file, a layer that the LEF lacks, a LEF without Metal1's limit,
a segment on no shape and a missing DEF. ``make check_power_sources`` failed
with a diff on a sources file written at a 120 um pitch.

Not run: the slow corner (sign-off measures at the typical one), and the
chip's own drop along its straps and vias.
