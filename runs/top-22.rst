Top level run top-22: the mended RTL's top, and a third ECO pass
================================================================

Top-22 is the top flow on the RTL with the STATUS, ``COMMIT`` and stream port mends, over
lane-20's views. It was built from an empty ``build/`` by ``make release`` of commit ecb947b, which
was stopped once the top's sign-off read -21.9 ps of setup; ``make signoff RELEASE=1
SIGNOFF_RECORD=1`` of the next commits then added a third ECO pass and ran the sign-off again in
the same build (``runs/mend-signoff.rst``).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - top-22
     - top-19 (release 1.1)
   * - synthesis (lanes as black boxes)
     - 15 s
     - 15,974 cells
     - 15,926 cells
   * - global route
     - 452 s
     - setup +7.53 ps, hold +10.02 ps (worst setup: ``u_status_crossing`` hold counter into ``held_bank[45]``)
     - +11.90 and +9.98 ps
   * - detailed route
     - 906 s
     - 12,978, 2,288, 1,748, 52, 8, 8 and 0 markers
     - 13,849, 2,363, 1,818, 148, 43, 1 and 0
   * - first ECO pass
     - 532 s
     - before: setup +2.6 ps, hold -53.0 ps (62 endpoints, worst at ``ring_link[28]/D``); 1 swap to a faster and 93 to a slower flavour, 171 cells added, 77 trunk nets and 342 other nets routed with 0 markers; after: setup -14.3, hold +3.3 ps on estimates
     - before: -3.8 and -21.4 ps (44); 406 cells; after: +10.3 and +4.0 ps
   * - second ECO pass
     - 418 s
     - before: setup -13.0, hold -9.5 ps (22 endpoints); 3 and 11 swaps, 13 cells added; after: setup -19.2, hold +3.4 ps on estimates
     - before: hold -10.8 ps (50); 19 cells; after: +7.5 and +4.5 ps
   * - final stage (first time)
     - 61 s
     - setup -21.88 ps, hold +23.40 ps at SS
     - +9.41 and +28.36 ps

The sign-off run on that final database failed on setup alone::

    FAIL  slack        32 of 33 items passed, 576 s
            fail setup/func/SS: -0.021883 ns (at least 0), m_axis_tready to u_output_fifo.u_output_gate.u_icg/ENA;
            3 of 14504 endpoints miss, by 0.05636 ns in all

The three endpoints are clock gate enables and one counter bit behind the stream inputs:
``m_axis_tready`` into ``u_output_fifo.u_output_gate`` (-21.9 ps) and ``u_output_fifo.count[3]``
(-17.6 ps), and ``s_axis_tvalid`` into ``u_skid_buffer.u_head_gate`` (-16.9 ps). The path from
``m_axis_tready`` runs through five hold buffers, 147 ps of them, before the logic of the FIFO's
load: ``hold10036`` from the second pass, ``input_hold_460`` from the global route stage,
``hold7821``, ``input5939`` and ``hold7822``. The second pass's hold repair keeps its setup margin
at register endpoints but not at the clock gating check of an enable, and the ECO repairs the core
inputs' hold 12 ps before the SDC's reference since commit 9ea005b, which asks for more delay on
exactly these inputs. The RTL change on these paths is small (``s_axis_tready`` and
``m_axis_tvalid`` now come from the registers alone), so the miss lies in the buffering, not in the
logic depth.

The fix is a third ECO pass by swaps alone on the second pass's extracted routes (``eco3-top``,
``flow/dvu/flow.mk``), with no wire change. On a copy of the database it read::

    step 1: 9 cells to a faster Vt flavour, 3 refused for hold; setup 4.2 ps
    step 2: 0 cells to a slower Vt flavour, 0 refused for setup; hold 3.4 ps
    after: setup 4.2 ps, hold 3.4 ps

and ``make`` then gave the same in 50 s, with the final stage at setup +4.21 ps and hold +23.40 ps
at SS.
