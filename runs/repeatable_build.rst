Repeatable builds
=================

Two builds of one commit should give the same layout, since sign-off's
``rebuilt`` check holds the committed hand-off views to the ones that a
build gives. This record gives the runs that found where builds of one
commit differed, what was changed, and the runs that show the result.

The fault
---------

Two clean builds of commit 21a4099 at the 1.1 GHz grade gave different
hand-off LEFs, so ``rebuilt`` failed on a clean checkout. The runs below
were made on one machine (AMD EPYC, 15 cores, 47 GB; OpenROAD 26Q2), each
stage on 8 threads unless stated.

* Synthesis to the clock tree: two clean builds wrote equal stage
  databases (equal output hashes in the stage stamps). The floorplan, scan
  and power-grid stages, run four times each on one input database with
  address-space randomization on and off, wrote equal databases.
* Global route: eight runs of the global-route stage on one clock-tree
  database (hash ``635e4f81030a``), with and without ``setarch -R``, gave
  two different sets of guides (five runs one way, three the other). The
  nets that differed were ``_024023_``, ``_024038_`` and
  ``clknet_leaf_12_clock_spine_free0_north``, near the point 21, 100 um.
  The stage logs were equal but for paths and times.
* A copy of the stage that wrote the guides and the DEF after each step,
  run three times, found the first difference after the first
  incremental global route (``global_route -start_incremental`` ...
  ``-end_incremental`` around ``repair_design`` and
  ``detailed_placement``): the guides of the whole route before it, and
  the DEF after the repair and after the placement, were equal in all
  three runs. That route took 1,387 nets again.
* The global-route databases also differed in their bytes in runs whose
  guides were equal; a dump of guides, marker categories and properties
  showed no difference besides the guides, and the later stages of such
  runs gave equal layouts. This was not traced further.

OpenROAD's binary links Abseil's hash tables, whose seed is the address of
a variable in the program, so the flow driver now runs every stage under
``setarch -R``, which turns address-space randomization off, with
``PYTHONHASHSEED=0`` for the Python steps; the change round's markers are
sorted before they are used. This alone did not make the global route
repeat (the runs above with ``setarch -R``).

Commit 9255f94 made the global-route stage, the eco stage and the
eco_shift stage route the whole design wherever they had routed by
increments.

Runs of commit 9255f94 and after
--------------------------------

On a replacement machine of the same kind, a clean clone of commit 9255f94
was built at each grade (``make layout``, 8 threads; the two builds side
by side, later beside other runs, so their stage times are long):

* 1.1 GHz: synthesis to the detailed route finished (global route 892 s,
  detailed route 4,099 s). The clock-tree database had the hash
  ``635e4f81030a``, the same as the one that the eight global-route runs
  above started from, built from commit c2c8cd6 on the earlier machine.
  The eco stage then stopped: the parasitics estimator found no route to
  pin ``_059191_/A2`` of net ``_020145_`` (a BUFx2 that drives ten OA21x2
  inputs near 244, 135 um) in the stage's new whole global route
  (``EST-0026``), and ``repair_design`` stopped on that net (``RSZ-0074``,
  "found route to 9 pins, expected 10"). The global-route stage's own
  estimates, on the same nets before detailed routing, had found every
  pin.
* 1.2 GHz: synthesis to the eco_shift stage finished; the build was
  stopped in the round's routing, since its change scripts were to be
  replaced.

On the routed 1.1 GHz database of that build:

* Two runs of the eco stage of commit 14709bf, which took the round back
  to the incremental global route of commit 21a4099 on one thread, stopped
  the same way on the same pin: the route taken from the guides saved with
  the database misses it too. The fault therefore lies between the
  router's routes and the estimator's pin positions on the routed
  database, not in whole or incremental routing; it was not traced inside
  the tools.
* A session that loaded the routed database, removed the fillers, routed
  the whole design globally and printed net ``_020145_``: the M1 pin
  ``_059191_/A2`` spans y = 135.106 to 135.200 um (its preferred access
  point at 243.675, 135.153 um), 16 nm above the global-route cell
  boundary at y = 135.090 um, while the net's guides at x = 243.39 to
  243.96 um end at that boundary and reach only the cell below it. How
  the router maps the pin to that cell was not read.
* Two runs of the eco stage of commit d0237d7, which estimates every net
  from placement before reading the SPEF and routes the whole design
  globally at the end of the stage, on 8 threads, finished (26 cells
  added, 2 resized, 47 nets changed) and wrote byte-identical databases
  (hash ``ab7b13652412``), equal guides and equal lists of changed nets.

On the clock-tree database of the same build, two runs of the global-route
stage of commit 21a4099 (incremental routes) on one thread wrote
byte-identical databases (hash ``605b351c46d1``) and equal guides, where
no two 1.1 GHz runs of the stage on 8 threads had written equal
databases. The flow keeps 8
threads and whole routes; these two runs only point at the threads as
the source of the differences.

Commit d0237d7
--------------

The eco and eco_shift stages estimate from placement, read the SPEF, and
route the whole design globally at their end, which gives the changed nets
their guides. The global-route stage keeps the whole routes of commit
9255f94.

The d0237d7 run (``runs/release_run.rst``, ninth run) is one ``make
signoff`` of commit d0237d7 from a clean checkout with an empty ``build/``.
Its stage scripts up to the detailed route differ from those of commit
9255f94 only in the comments of the global-route stage, so its layouts
are compared below with the two builds of commit 9255f94 above, and its
change round with runs of commit d0237d7's round on those builds' routed
databases (the 1.1 GHz runs above, and one at 1.2 GHz), each on 8
threads.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Stage
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Synthesis to the clock tree
     - databases byte-identical
     - databases byte-identical
   * - Global route
     - databases differ in their bytes; DEF and guides equal
     - database byte-identical
   * - Fill, detailed route
     - databases differ in their bytes; DEF of the detailed route equal
     - databases byte-identical
   * - Eco stage
     - databases differ in their bytes; changed nets equal (47)
     - eco and eco_shift databases byte-identical
   * - Change round's routing
     - passes 1 and 2 left 2 and 2 markers in both; neither finished
     - database byte-identical (three passes: 1 and 7 markers, then
       none)
   * - Final stage
     - not reached
     - database, netlist and DEF byte-identical; GDS equal apart from the
       dates in its library and structure headers

The byte differences of the 1.1 GHz databases start in the global-route
stage and are carried into every later database, whose DEF, guides and
changed nets stay equal; what differs was not traced.
