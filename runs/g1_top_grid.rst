==================================
G1: top grid and bumps by the load
==================================

Runs R4 and R5 read a static drop of 2.27% on VDD and 2.11% on VSS at
the top, against its share of 2.0%, at the centres of lanes 3 and 2. The
lanes draw 116.6 mW of the tile's 137.8 mW, yet the bumps alternated in a
checkerboard of 50 um whose phase came from the die's corner. Lane 3's
centre (77.0, 29.0) stood beside a VSS bump and 50 um from the nearest
VDD bumps, and each net had 10 bumps.

Sign-off's current map of run R5 showed where the drop came from. The
solver draws each lane's current at three points on each of its M6 supply
pins (the two ends and the centre), so about 1.3 mA a strap ran 5.3 um
along a 0.288 um M6 pin to the next M7 strap of its net, then up to 5 um
along the 0.544 um M7 strap to an M8 strap. The rest of the drop was the
spread of 20 mA a bump through a mesh that covered 16% of M8 and M9 for
each net. M7 carried no top signal over the lanes (449 M7 segments, all in
the band) and M8 and M9 carry none, so all three layers could take more
of the grid.

The grid and bump plan were designed from that map (Beaune-SPMV
Specification, section 6):

- Bumps in one row on each lane's centre line, both nets in every row at
  a 25 um pitch, with the lane's centre midway between a VDD and a VSS
  bump. The pitch comes from a mesh share of 0.5% of the drop. 32 bumps,
  16 a net, the easternmost pad edge at 197.5 um, west of revision B's edge.
- M8 and M9 straps 1.7 um wide in pairs at 5.556 um (4.5 pairs to the bump
  pitch), so three straps of a bump's net lie under its pad, and 5 feed
  points on each (240 a net, all under the pads).
- M7 over the lanes at 2.7 um a net in the lane grid, four times the core
  grid's density there. The lane grid's halo north of each lane reaches
  into the next lane's halo, because a short core-grid M7 stub left in a
  channel could find no M8 strap of its net and stopped pdngen
  (PDN-0179, "Remaining channel ... on M7").

The grid was judged on the routed top of run R5 without placing and
routing it again, by ``make core-grid-trial``. It runs the grid stage on
the built floorplan in a folder of its own and puts its grid and supply
pins into a copy of the routed database (``flow/pnr/core_grid_swap.py``).
The cells stay where they were, so sign-off's power and drop are those of
the real layout. ``signoff run signoff/spmv_core.toml --only ir -D
stage=grid_trial`` then read::

    PASS  ir           2 of 2 items passed, 522 s
            note: static, with ideal supplies: VDD at the 240 points of power.sources; VSS at the 240 points of power.sources
            note: nothing fails under the pending row spmv_core:ir:drop/* in signoff 1.6d: remove the row if its fault is mended

    VDD  Worstcase IR drop: 4.86e-03 V  Percentage drop  : 0.69 %
    VSS  Worstcase IR drop: 5.68e-03 V  Percentage drop  : 0.81 %

The table compares the two grids on the same cells and power.

=======================  ==============  ==============
Figure                   R5              G1
=======================  ==============  ==============
Bumps a net              10              16
Feed points a net        60              240
M7 over a lane, a net    10.8 um pitch   2.7 um pitch
Mesh straps              1.6 um, 10 um   1.7 um, 5.556 um
VDD drop                 2.27%           0.69%
VSS drop                 2.11%           0.81%
Worst VDD point          lane 3 centre   channel row at (1.3, 64.5)
Worst VSS point          lane 2 centre   lane 1 centre
=======================  ==============  ==============

One well-founded attempt was enough, so the ``tool:`` row for the top's
drop was taken out of ``signoff/pending``. The lane centres now read
0.64% on VDD. The worst VDD point is a filler in the channel between
lanes 3 and 2 at its west end. The channels have no M7 now, so their rows
are fed along the M1 and M2 rails from the band, which is a weakness of
this grid at 0.69% that was left as it is. With the lane's own 0.55%, the
two levels add to 1.24% on VDD and 1.36% on VSS against 3% a rail.

Not run here: the grid's DRC and LVS in the full layout, and timing with
the new grid. Both come with the next full build. Power and drop rest on
the typical-only SRAM views and are estimates.
