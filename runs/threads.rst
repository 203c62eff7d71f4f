Detailed route on any thread count
==================================

Question: does the detailed router give the same database on another thread count? If it does, a
route can take every core of the machine when nothing runs beside it, which shortens a clean
``make signoff`` by most of an hour, and still repeats exactly.

Run
---

From lane-16's global route (``build/dvu_lane/5_1_grt.odb``), the lane's route stage's own setup
(``flow/dvu_lane/setup.tcl``, ``apply_rules``) and ``detailed_route -droute_end_iter 1
-verbose 1``, which runs iterations 0 and 1, once on 8 threads and once on 7, side by side with
the ECO of trial top-17 on 8 more. Each wrote its DEF.

.. list-table::
   :header-rows: 1

   * - threads
     - violations after iteration 0
     - after iteration 1
     - wall time (shared machine)
     - DEF sha256
   * - 8
     - 12,127
     - 2,108
     - 69 min
     - ``a3fa58bc...f4a754``
   * - 7
     - 12,127
     - 2,108
     - 73 min
     - ``a3fa58bc...f4a754``

The two DEFs are byte for byte the same (``cmp``), and the counts are lane-16's own route log's
for the same iterations. The router builds its worker batches from the die, not from the thread
count, and the threads only share out the workers of a batch.

What it gave
------------

``route_thread_count`` (14) in each level's setup now sets the threads of every detailed route,
the ECO's included (``route_threads`` in ``flow/lib/flow.tcl``); the other stages stay on
``thread_count`` (8). ``ROUTE_THREADS`` overrides it for a run that shares the machine. The lane's
route took 6,264 s on 8 threads (lane-16's rebuild) and the top's 3,334 s (top-14); neither has
been run on 14 threads yet, so the time a clean ``make signoff`` saves is an estimate (about 45
and 20 minutes, from the router's CPU time, which was about 7 times its wall time on 8 threads).

Whole route
-----------

The same setup then ran the whole route (``detailed_route -verbose 1``, no end iteration) on 7
threads, niced, beside trial top-17's ECO and sign-off run. It converged as lane-16's did (12,127,
2,108, 1,681, 52 and 0 violations) in 2 h 13 min of wall time and 12 h 47 min of CPU time, and its
DEF (``2fe3fffb...733d2bd2``) is byte for byte lane-16's ``5_route.def``, which was routed on 8
threads.

Not shown: that the top's route and the ECO's routes repeat across thread counts; only the lane
was compared, and no route has run on 14 threads yet.
