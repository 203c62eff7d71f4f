Sign-off of the lane with its hold repair mended (lane-22, top-24)
=================================================================

This run gives the figures of the lane whose global route stage mends hold to 15 ps at the
registers and 25 ps at the SRAM inputs and routes before reading the SDC, and of the top on its
views. It is not a release from an empty ``build/``:

- ``make release`` of commit 6949e2e (hold margins only) from an empty ``build/`` built and signed
  off lane-21 and stopped in the top's first ECO pass on DRT-1231 (``runs/lane-21.rst``).
- In a build of its own, lane-21's synthesis, floorplan, placement and tree stage files were copied
  (their stamps matched commit 8c323a0's inputs), and ``make final-lane`` of 8c323a0 built lane-22
  from the global route on (``runs/lane-22.rst``).
- In that build, ``make signoff RELEASE=1 SIGNOFF_RECORD=1`` of commit b0b8f6c (the ECO's DRT-1231
  handling) reran the lane's ECO stage (nothing to mend, the same database), wrote the lane's views,
  ran the lane's sign-off, plain and with the release bars, and built the top through its third
  ECO pass. That pass left -3.8 ps of hold at FF, and the top's sign-off was stopped.
- Commit a4b72eb added the fourth and fifth ECO passes. ``make`` ran the first two passes again
  (the same reports), then the third to fifth, the final stage and the GDS, and
  ``RELEASE=1 SIGNOFF_RECORD=1 bash scripts/signoff.sh top`` ran the top's sign-off, plain and
  with the release bars, the hand-off views and the project's checks (``runs/top-24.rst``).

Lane
----

::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record    (716 s)
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release, 955 s)

Setup +22.3 ps at SS, hold +33.7, +21.9 and +12.4 ps at SS, TT and FF, 31,937 placed cells, 52
clock trunk pieces (``runs/lane-22.rst``).
