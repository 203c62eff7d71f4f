Lane run lane-20: the mended RTL's lane, with hold made before the route
=======================================================================

Lane-20 is lane-19's netlist (29,329 cells at synthesis) on the flow of commit ecb947b, where the
global route stage mends hold to 25 ps rather than 15 ps and the lane's ECO adds hold buffers only
for endpoints below 0 (``runs/lane-19.rst``). It was built from an empty ``build/`` by ``make
release`` of ecb947b, whose lane part ran to the end; its sign-off runs are those of the ``make
signoff RELEASE=1 SIGNOFF_RECORD=1`` of commit 3b50d39 in the same build, which changed nothing in
the lane (``runs/mend-signoff.rst``).

The cost of the wider margin is hold buffers: the global route stage inserted 4,296 of them
(lane-19: 111, lane-16: 64). Of the routed lane's 5,343 hold buffers, the tree stage's included,
4,229 reach registers only and 2 reach an SRAM input (read from ``6_final.odb`` by following each
hold buffer's loads through further hold buffers), so the wider margin mended register paths,
mostly scan and pipeline hops. The detailed route still converged, in one iteration more than lane-16::

    12,533, 2,294, 1,701, 107, 20, 18, 18, 0 markers (2,901 s on 14 threads)

and the ECO found nothing to mend::

    before: setup 19.7 ps, hold 11.9 ps
    nothing to mend: the routed database is written on unchanged

Sign-off::

    SIGNOFF PASS dvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

.. list-table::
   :header-rows: 1

   * - figure
     - lane-16 (release 1.1)
     - lane-20
   * - setup at SS / TT / FF
     - +8.9 / +271.3 / +412.0 ps
     - +19.7 / +294.2 / +408.7 ps
   * - hold at SS / TT / FF
     - +35.0 / +22.1 / +12.7 ps
     - +49.8 / +33.4 / +16.7 ps (``u_accumulator.update_other[7]`` to ``u_bank2.u_macro/wd_in[7]``)
   * - IR drop, VDD / VSS
     - 0.43% / 0.46%
     - 0.43% / 0.46% (2.92 mV at ``u_accumulator.u_bank0``)
   * - clock slew at TT
     - 39.2 ps
     - 35.3 ps
   * - port registers from their mean, SS
     - 15.0 ps
     - 15.5 ps (131 registers)
   * - hold buffers, tree stage / global route
     - 1,117 / 64
     - 1,046 / 4,296
   * - cells at synthesis / placed (sign-off)
     - 29,104 / 32,011
     - 29,329 / 36,083
   * - wire length
     - not quoted
     - 230,139 um
   * - power at SS on the workload
     - 50.97 mW
     - 51.07 mW
   * - bench, coverage, mutants
     - 16 of 16; 100% lines and branches; 100% and 90% of mutants
     - 16 of 16; 100% lines and branches; 100% and 90% of mutants

The 4,072 placed cells more than lane-16 are almost all these hold buffers. The 25 ps margin was
set from lane-19's one measured loss, at an SRAM write data pin, and applied to every endpoint;
run lane-21 (``runs/lane-21.rst``) replaces it.
