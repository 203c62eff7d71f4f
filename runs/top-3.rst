Top level run top-3: mesh on the lanes' M6 pins
===============================================

The lane's supply pins moved from its M5 straps to minimum-width M6 wires, VDD at 5.52 + 21.504 m um and VSS at 16.272 + 21.504 m um from the lane's origin, each on the middle free track between two reserved M6 tracks. The top's grid was rebuilt for them:

- M8 straps of 1.6 um lie centred over the lane pins, VDD and VSS alternating every 10.752 um, and carry on at that pitch over the strips. One more VDD strap goes into the south strip, which the pattern would leave with VSS alone (pdngen then stopped with PDN-0179 on the M5 channels there).
- Each lane pin is joined to the strap above it by landings every 25 M7 tracks (1.6 um): VIA67 on the pin, an M7 bar of 0.128 um on a track that is not reserved at the top, and VIA78 into the strap. That is 54 landings a pin and 6,944 in all.
- M9 straps of 4 um stand under the bump columns, VDD and VSS alternating on the 40 um bump pitch, 19 columns centred on the die. The M8 straps run to the die's edges, since pdngen otherwise trimmed them at the outermost M9 strap of their net and left the west end of ``u_lane0`` without VDD landings.
- The M5 straps in the strips and channels were 44 nm off the centre between two reserved M7 tracks, because pdngen places a strap's centre at its offset and the offset had been given for its edge. They are now centred, 84 nm from either reserved track.
- The lanes' reserved M6 tracks are closed over every lane by routing obstructions, 5,384 of them, so no top wire can use them where the lane's abstract leaves them open.

The same run took the lane's newer abstract, 88.992 x 172.26 um, so the floorplan moved:

.. list-table::
   :header-rows: 1

   * - item
     - top-2
     - top-3
   * - die
     - 792.774 x 212.490 um
     - 796.176 x 213.570 um
   * - channels
     - 11.610 um
     - 11.664 um
   * - lane supply joins
     - 22,633 stacks on the lanes' M5 straps
     - 6,944 landings on the lanes' M6 pins
   * - worst setup slack at SS, placed
     - +5.7 ps
     - -145.8 ps (see below)
   * - hold at SS, placed
     - +12.4 ps
     - +8.5 ps

The rule script reports no violation on the placed database, the lanes' reserved M6 tracks included.

The lane views with the newer abstract still came from a lane without a clock tree, so timing at the top would read every lane output as if the lane's registers were clocked at its pin. Until the routed views land, the top runs on a copy of those views under ``build/top`` with the planned lane insertion delay folded in (300 ps at SS, 210 ps at TT, 158 ps at FF on ``clk``, a third of that on ``ring_clk``): it is added to each clock-to-output arc and to each hold check and taken from each setup check. The figures of this run and of top-4 rest on that stand-in and are estimates.

With the stand-in, the worst setup paths are the lanes' last scan flops straight to the top's ``scan_out`` ports, which the functional SDC gives the streams' 470 ps output budget::

     slack_ps depth  startpoint                  endpoint
       -145.8     6  u_lane0/scan_out[2]         scan_out[2]
       -137.7     6  u_lane7/scan_out[2]         scan_out[37]
       -121.3     6  u_lane7/scan_out[0]         scan_out[35]

The outer lanes are 375 um from the ``scan_out`` pins at the centre of the south edge, and no top register stands on the way. These paths only toggle in functional mode and nothing samples them there, so the budget, not the layout, decides them. Not checked in this run: the IR drop at the bump points and a DRC of the landings.
