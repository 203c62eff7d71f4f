Release run
===========

No release has been made yet: no ``make signoff RELEASE=1`` from an empty ``build/`` has run to
its end, and no commit carries the ``v1.0`` tag.

Clean-build rehearsal on commit 5769916
---------------------------------------

``make signoff RELEASE=1 SIGNOFF_RECORD=1`` in a fresh clone with ``build/`` a link to an empty
folder on a new machine, started 14:11:39 UTC. It was stopped at the top's detailed route when
the working session ended, so neither the top's sign-off nor its release verdict exists from it.

- A first start, on commit fdd8966, stopped after 77 s: the top's floorplan stamp found no lane
  LEF (``missing build/dvu_lane/views/dvu_lane.lef``), since no top target asks make for the lane
  and ``make -j 2`` began the top's floorplan beside the lane's flow. ``make signoff`` now builds
  the lane's views and GDS, beside the top's synthesis, before anything else (commit 5769916).
- Lane stages, from the databases' times: floorplan 14:13, placement 14:18, tree 14:21, global
  route 14:25, detailed route 15:48 (the router's own figure: 01:21:16 elapsed on 14 threads,
  peak 15.2 GB), ECO 15:50 (before: setup -2.0 ps; seven cells to a faster flavour; after: setup
  +8.9 ps, hold +11.5 ps), GDS and views by 15:52. The 14 threads took 81 minutes against
  lane-16's 104 on 8.
- Lane sign-off, beside the top's flow: ``SIGNOFF PASS dvu_lane: 27 passed`` (1,381 s), and with
  ``--release``: ``SIGNOFF PASS dvu_lane: 28 passed; not applicable: lock, frozen, antenna,
  rebuilt, levels, faults`` (1,615 s). Figures: setup +8.949 ps, hold +12.666 ps, power
  50.966 mW, 29,104 cells at synthesis, die 15,291 um2; the same as lane-16's.
- Top stages: floorplan 15:52, placement 16:04, tree 16:10, global route 16:28 (worst setup
  +13.92 ps, hold +9.60 ps as the flow's report reads), detailed route from 16:28, not finished.

From these times, a whole release run is about 1 h 40 min of lane, then the top's flow (global
route 36 minutes after the lane; detailed route, two ECO passes and final after that, about 80
minutes from top-17's stage times on 8 threads) and the top's sign-off part (about 105 minutes
in top-17): about 5 hours in all, to be started with ``make release`` at the opening of a
working session.

Pending rows at this commit (``signoff/pending``), each to be carried into the release:

- ``dvu:drc``: 102 M4.S.2 markers inside the lanes at their SRAMs' signal pins, on the kit's
  SRAM abstract (top-14, top-15, top-17; ``sram-pins.rst``).
- ``rules``: clock trunk wire pieces off their layers, lane-16 61 and top-17 307
  (``top-17.rst``).
