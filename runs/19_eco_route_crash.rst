Run 19: the ECO routing crash in the router's write-back
=======================================================

The detailed routing of the ECO stage crashed three times in run 12 (``runs/12_closure.rst``, section ECO stage), each time after it had routed the changed nets clean and while it wrote its results back to the database. The crash was reproduced on ORFS's ``gcd`` design for ASAP7 in about 10 seconds a try, and its cause found there. The full block was not run.

Small case
----------

ORFS built ``gcd`` through global routing with one site of placement padding and at 40% utilization, since 65% does not fit with the padding. A short script then filled the rows with the RVT and LVT filler and decap cells, as the block's detailed routing stage does, and routed it clean: 1,094 instances, 650 of them fillers, and 441 nets. Each of the 1,176 signal pins of the routed database then has a preferred access point, which the detailed router writes.

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk FLOW_HOME=$FLOW_HOME \
     WORK_HOME=/var/cache/txe-drt-crash/gcd_pad NUM_CORES=4 CORE_UTILIZATION=40 \
     CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1 CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1 grt
   openroad -threads 4 -exit base.tcl          # filler_placement of both flavors, detailed_route, write_db

The steps of ``flow/eco.tcl`` were then repeated on that database one by one: ``remove_fillers``, three ``insert_buffer`` calls, legalization with every other cell LOCKED, ``odb::dbWire_destroy`` on the six touched nets, ``filler_placement`` of both flavors, every other routed net made special with its guides cleared, and ``detailed_route``. It crashed exactly as the block did:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

The same memory fault sometimes ends in ``[ERROR DRT-0300] Preferred access point is not found`` or ``Error: out of memory`` (a ``std::bad_alloc``), which come from the same loop.

Leaving out one step at a time showed which steps matter. These tries ran on a ``gcd`` built by ORFS without padding and then filled and routed in the same way. The crash stayed without the refill, without the LOCKED status and without destroying any wire, and without the incremental global routing the same fault ended in DRT-0300. The route completed only when the other nets were left ordinary. Leaving the nets of the touched cells ordinary as well did not help, because the boundary between held and ordinary pins only moved outwards. The smallest case therefore needs no ECO edit at all. Read the routed database, destroy the wire of one net, make every other routed net special and route:

.. code-block:: tcl

   read_db base_pad.odb
   set block [ord::get_db_block]
   set_routing_layers -signal M2-M7 -clock M4-M7
   set target [$block findNet _018_]
   odb::dbWire_destroy [$target getWire]
   foreach net [$block getNets] {
     if {$net ne $target && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
       $net setSpecial
       $net clearGuides
     }
   }
   detailed_route -verbose 0 -droute_end_iter 5

This crashed with signal 11 for the nets ``_018_`` and ``_069_`` and stopped with DRT-0300 for ``net38``.

Cause
-----

Valgrind on the smallest case names the object:

.. code-block:: text

   Invalid read of size 8
      at drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    Address 0x15c59f88 is 136 bytes inside a block of size 144 free'd
      by drt::FlexPA::init()
    Block was alloc'd at
      by drt::io::Parser::setAccessPoints(odb::dbDatabase*)

When the router reads the database, ``io::Parser::setAccessPoints`` builds one router access point for each access point in the database and points every instance pin at its preferred one. ``FlexPA::init`` then clears the pin access of every master pin, which frees those objects, and the pin access step computes new access points. It assigns them only to pins that it does not skip, and ``FlexPA::isSkipInstTermLocal`` skips supply pins, unconnected pins and pins on special nets. A pin on a held net therefore keeps its pointer to a freed access point. After routing, ``io::Writer::updateDbAccessPoints`` visits every instance whose pin access changed and skips only pins without a net. For a pin on a held net it reads ``aps[i]->getDbAccessPoint()`` from freed memory and passes the result to ``dbITerm::setAccessPoint``, which writes through it (``_ap->iterms_.push_back``). A null result gives DRT-0300, and a stale one gives the segmentation fault. gdb stops in ``setAccessPoint`` at a store through the end pointer of that vector (``mov %r15d,(%rbx)``).

A routed database has preferred access points on its signal pins, and every cell that the router revisits has some pins on held nets, so any ECO routed this way crashes. The cells whose master changed play no part, which is why the tries in run 12 that left out the swaps or recreated the resized cells crashed too. The ECO notes of the closing guide (``signoff help closing``, ECOs) report that such a session crashes from the .odb but routes from the DEF, and a DEF carries no access points, which fits this cause. That was not tried here.

Lost wires
----------

Once the crash was avoided, a second fault showed. The router's write-back (``io::Writer::updateDb``) destroys the wire of every net whose wire is not of type FIXED, special nets included, and writes back only the nets that it routed. Every held net lost its wire, 426 of 426 on the small case, and the stage's own check would then stop it with FLW-7. The router did see the held wires as fixed shapes while it routed.

Fix
---

Two additions to ``flow/eco.tcl``, between holding the nets and ``detailed_route``, avoid both faults:

- Clear the preferred access points of every pin on a held net (``$term clearPrefAccessPoints``). The parser then gives those pins no access point, and the write-back stores none for them.
- Copy each held wire into a free wire of the block (``odb::dbWire_create $block`` and ``append``) before routing, and attach the copy to its net again after routing.

The change is in ``flow/eco.tcl``. The tries below ran the block of ``flow/eco.tcl`` from holding the nets to the FLW-7 check unchanged, and then as changed, after the same ECO steps on the small case.

.. list-table::
   :header-rows: 1

   * - Small case
     - Stage as it stands
     - With the change
   * - ``detailed_route``
     - signal 11 in ``setAccessPoint`` (2 of 2 tries)
     - complete (2 of 2 tries)
   * - Router markers (DRT-0199, last pass)
     - 0
     - 0
   * - Held nets with their wires
     - not written
     - 426 of 426, each identical in the DEF to the routed database
   * - Touched nets without wires
     - not written
     - 0
   * - Valgrind errors, smallest case
     - 2,574 (invalid reads and an invalid free in ``updateDbAccessPoints`` and ``setAccessPoint``)
     - 0

With only the access points cleared, the route completed but every held net lost its wire. Clearing them only on pins of ordinary nets, or only on held pins of cells that also had an ordinary pin, still crashed (``out of memory``). The router's pin access classes group cells by master, orientation and track offset, so a cell with only held pins can also be written back. Clearing the whole catalog (every instance pin and every master) also works, but touches more than needed. The changed database kept 80 preferred access points, each on its own pin, and a second ECO round on it also routed and wrote.

Not checked
-----------

- The full block was not run with the change, so its run time and memory are not measured. Copying the held wires roughly doubles their share of the database for the length of the route.
- The results were checked with the router's markers and a comparison of the DEF, not with the kit's DRC deck.
- The small case has no SRAM macros, no non-default rules and no scan, and the filler placement used no LVT fillers, since every cell of ``gcd`` is RVT. None of these was needed for the crash.
