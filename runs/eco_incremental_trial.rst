Incremental ECO round: trial on the second pass
===============================================

The ECO round of the second pass cleared every signal wire and routed the whole block again (2 h 33 min,
37.4 GB), and its repair put three ``HB1xp67`` wire buffers on the walk-table gate enable although
``DONT_USE_CELLS`` lists ``*xp*``. Revision B has to keep revision A's clock wires, so the round was made
incremental and tried on the second pass's routed database (``5_route.odb`` of the base variant, eight
threads). Every trial below ran outside the Makefile's stamps, in scratch work folders.

Causes found
------------

- ORFS's ``load_design`` reads the database and the SDC but never applies ``DONT_USE_CELLS``, so the
  round's repair could pick every cell of the kit. ``flow/eco.tcl`` now calls ``set_dont_use`` itself.
- With only the extracted parasitics read, the repair had no estimate for the nets that it made and
  judged them by wire-load models (EST-0027, three times in the old round's log), that is with no wire
  at all. The round now estimates every net from placement first and reads the SPEF over the estimate.
  The extracted figures before the repair are unchanged (-67.43 ps setup, TNS -21,310 ps, as in the old
  round), and EST-0027 no longer appears.
- Nets are found as changed by their instances (new, resized or moved) and by their pins, so that a
  net whose pins the repair swapped or moved to another net loses its wires too. Only those lose their
  wires; the rest keep them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what ran
     - result
   * - round with the clock nets held special
     - extraction, repair, incremental global route, then detailed route with the 978 clock nets
       marked special
     - repair from -67.43 to +0.04 ps setup (TNS 0) and from -153.4 to -14.6 ps hold in the flow's
       two-corner view; 1,285 instances new, resized or moved, 2,053 changed nets of which 791 lost
       their wires; no ``xp`` cell. The router stopped at once: ``[ERROR DRT-0218] Guide is not
       connected to design for net clknet_leaf_144_clk_walk_table`` (27 min into the run)
   * - route test 1
     - the routed database with every 500th signal net unwired (192 nets), the clock nets special and
       their guides cleared, ``detailed_route`` to iteration 5
     - pin access 9 min, iteration 0 23 min with 206 violations, then 6, 6, 5, 5, 5 (the second
       pass's five M4 spacing markers); 47 min in all, peak 34.2 GB. Then a crash as the router wrote
       its result back: ``Signal 11 ... odb::dbITerm::setAccessPoint ... drt::io::Writer::
       updateDbAccessPoints``
   * - route test 2
     - the same, with no net held
     - iteration 0 ended with 278 violations after 25 min (beside the fourth pass's placement); stopped
       in iteration 1 to give the memory to the fourth pass

What the round does now
-----------------------

Holding the clock nets special is not usable with this router: the guides of special nets stop it,
and without the guides it crashes writing its access points. ``flow/eco.tcl`` therefore leaves every
net regular, writes the database before the detailed route (``5_3_eco_pre_route.odb``), and
``make check-eco-clock`` compares every clock net's pins and wire, word by word, with the routed
database that the round started from (``scripts/compare_clock_wires.tcl``). The comparison passes a
database against itself and fails on the second pass's old round (884 of 978 clock nets differ) and on
a copy with one clock net unwired (``make check-cases``). Revision B's ECO (``flow/revb_eco.tcl``) routes
the same way, and ``make check-revb`` runs the same comparison against revision A.

Not shown yet: a whole incremental round through detailed routing, its run time, and whether the
router leaves the clock wires alone. ``signoff help closing`` says that it moves clock trunks
near changed nets; if it does here, the clock comparison fails and says which nets.
