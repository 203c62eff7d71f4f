Lane run lane-19: the mended RTL's lane, stopped in the ECO
===========================================================

Lane-19 is the first layout of the lane on the RTL with the STATUS, ``COMMIT`` and stream port
mends, on release 1.1's flow, in a build of its own (``make signoff`` of the branch that carried
the mend). The lane's own RTL changed only in ``dvu_bank_crossing``, whose ``src_taken`` the lane
leaves open, and in one empty port connection. Synthesis nevertheless gave another netlist: 29,329
cells against lane-16's 29,104, with other cell choices all through, although no ``taken`` register
is left in either. The same RTL with only a comment appended gave lane-16's netlist byte for byte,
so the difference comes from the changed logic that synthesis later removes, not from the text. The
lane is therefore laid out and signed off again, on its frozen outline (51.94% starting
utilization, band 51 to 53%).

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16 (release 1.1)
     - lane-19
   * - cells at synthesis
     - 29,104
     - 29,329
   * - global route stage, setup and hold (estimates)
     - +25.8 and +15.0 ps
     - +25.2 and +15.0 ps
   * - detailed route markers by iteration
     - 12,127, 2,108, 1,681, 52, 0
     - 11,461, 2,019, 1,659, 42, 5, 5, 0 (2,238 s on 14 threads, beside other work)
   * - routed lane before the ECO, setup at SS and hold at FF
     - -2.0 and +11.5 ps (ECO stage)
     - +19.2 and +3.6 ps (ECO stage)

The route took 11.4 ps of hold from the SRAM write data pins (for example
``u_accumulator.u_bank2.u_macro/wd_in[7]``, +3.55 ps), which the global route stage had left at
its 15 ps margin. Twelve endpoints were under the ECO's 10 ps hold margin at FF, and its third step
put nine hold buffers in front of them. Its incremental detailed route then stopped::

    [INFO RSZ-0032] Inserted 9 hold buffers.
    [ERROR DRT-1231] Pin u_packer.entry\[419\]/D does not have access point
    Error: eco.tcl, 713 DRT-1231

Before that, the stage had stopped once on ``unset_path_exceptions`` with an empty clock list: the
lane has no ``neighbour_clk``, and no lane ECO had reached the hold buffer step before (lane-16's
ECO was seven Vt swaps). The step now sets and unsets those exceptions only where the clock exists.

The register named has no new buffer on its net and no new cell near it. A one-iteration
``detailed_route`` on the database written just before the ECO's route stopped the same way, with
and without a ``pin_access`` run first, and so did one on lane-19's routed database with nothing
changed. The router's incremental mode cannot serve this lane's routed database, whatever the ECO
places. One free site on each side of every new cell, tried first, stopped the same way and was
taken out of the flow again.

The fix moves the margin before the route: the lane's global route stage now mends hold to 25 ps
(``route_hold_margin_ps``), the 15 ps that the stage aimed at and lane-19's 11.4 ps loss, and the
lane's ECO buffers only endpoints below 0 (``eco_buffer_hold_margin_ps`` 0 in the lane's setup;
the top keeps 10 ps). Should a lane endpoint still end below 0, the ECO would meet the same router
fault. Lane-19 was not taken further; its netlist and route are not part of any release.
