Detailed routing memory
=======================

Detailed routing of the block peaked at 47.8 GB on route-6 and route-7 and at
36.8 GB on route-8 and route-9, on a machine with 47 GB, and the grid-4 trial
was killed for memory beside a sign-off run. We looked for the cause in the
router's log, its settings and its source, and measured each candidate on one
database.

Where the memory goes
---------------------

The router's log gives the resident memory after each step and at every tenth
of an iteration. On route-9 (route-8's global route, 8 threads) it reads::

    [INFO DRT-0267] ... memory = 4922.80 (MB), peak = 5042.20 (MB)   track assignment
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:15, memory = 13214.43 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:02:32, memory = 23217.20 (MB).
        Completing 30% with 6204 violations.
        elapsed time = 00:04:20, memory = 27787.07 (MB).
    [INFO DRT-0267] cpu time = 02:23:09, elapsed time = 00:19:12, memory = 34261.20 (MB), peak = 35091.75 (MB)

Pin access, the guides and track assignment take 5 GB. The rest is taken in
the first quarter of iteration 0 and then stays. The ECO's incremental route
shows the same on an already routed block: 6.2 GB with every wire loaded, and
36.8 GB once iteration 0 has visited the whole block, although it reroutes
only a few nets. So the memory follows the workers that an iteration runs,
not the wires that the block holds.

The router's source agrees. An optimization iteration sorts its workers
(regions of 7 x 7 global-route cells) into checkerboard batches, runs a whole
batch in parallel and keeps each worker, with its routing grid and nets,
until the batch is committed. A batch covers up to a quarter of the block, so
the memory scales with the block's area and layers, and the thread count only
sets how many workers run at once. The batch size is fixed in the router and
no command sets it.

Candidates measured
-------------------

Each trial ran the committed detailed-route script on route-8's
global-route database (0494579) with one change, and was stopped after the
first tenth of iteration 0, whose figure tracks the final one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Memory at 10% of iteration 0
     - Time to 10%
   * - route-9 as run (8 threads)
     - 13.2 GB
     - 1 min 15 s
   * - without ``-output_maze``
     - 13.2 GB
     - 1 min 6 s
   * - 4 threads
     - 12.4 GB
     - 2 min 19 s
   * - glibc arenas capped (``MALLOC_ARENA_MAX=2``)
     - 12.9 GB
     - 2 min 7 s
   * - jemalloc in place of glibc's allocator
     - 12.6 GB
     - 1 min 46 s
   * - ``-disable_via_gen``
     - 12.4 GB
     - 2 min 30 s
   * - ``-clean_patches``
     - 12.3 GB
     - 2 min 37 s
   * - every supply via above M1 removed (125,202 vias)
     - 12.9 GB
     - 1 min 9 s

None of them moves the figure by more than a tenth, so neither the threads,
the allocator, the maze output, via generation, patches nor the grid's via
stacks cause it. A trial with the signal layers cut to M2 to M5 could not
start, since the guides use M6.

The 47.8 GB peaks
-----------------

On route-6 and route-7 the peak came in the first "stubborn tiles" iteration,
which the router starts when a few markers survive the optimization
iterations::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0267] cpu time = ..., elapsed time = 00:16:33, memory = 44267.88 (MB), peak = 47798.34 (MB)

It added 10 to 13 GB on top of iteration 0's 34 GB and never gave it back.
Route-8 and route-9 were clean after their optimization iterations, never
entered that flow and peaked at 36.8 GB, and the ECO's route at 39.2 GB.

What follows
------------

A detailed route of this block needs about 37 GB in its optimization
iterations whatever the settings, and up to 48 GB if stubborn tiles are
needed. The flow therefore runs the router alone: ``make signoff`` runs its
stages one after another, so nothing else runs beside it, and a route must
converge in its optimization iterations. A route that enters the
stubborn-tiles flow is a routability problem to fix at placement, not a
memory setting. The route stage now writes the memory after each iteration
to reports/route.memory.txt, which each run record quotes. The unused
``-output_maze`` option was dropped from the script, since the flow never
reads the file.

Not run: a trial of the batch size, which no command sets, and a full route
with any of the changes above, since none of them moved the first tenth.
