Hit latency over workload seeds 1 to 100
========================================

The workload run failed its 10-cycle hit bound at seeds 9, 27, 71 and 100 (18 cycles, in the phase with
background misses) on ca2195a, and had no hits at all in either latency phase at seeds 80 and 82.
Sign-off runs seed 1 only, which passed. The RTL was not changed.

Cause of the 18-cycle hits
--------------------------

Each background miss fills one of core 3's four request slots for tens of cycles. When all four are
taken, the next background requests queue in the testbench and transfer back to back as slots free,
some of them just before a hit. At seed 9 the hit of VA 0x12_0220_C000 transferred at edge 3245:

.. code-block:: text

   slow hit: core 0 va 000000120220c000 sent at 3245 offered at 3263; L2 responses taken at 3247 3256
     background request sent at 3230
     background request sent at 3242
     background request sent at 3243

The background lookups were searched in cycles 3243 and 3244 and both took the normal shape, holding the
line buffer at 3244 and 3247, and at 3245 and 3248. The hit was searched in cycle 3246. Its normal shape
needs the line buffer at 3247 and its delayed shape at 3248, so it allocated without a fast shape,
waited for the general scheduler and completed in cycle 3262. Seed 71 is the same case. At seed 27 the
hit met lookups six, four and two cycles before its search. They made an L2 response lose its cycle
three times, and the starved response took the normal shape. At seed 100 lookups six and two cycles
before the search cancelled or refused general steps three times in a row. The next general step was
protected and took the normal shape, and the lookup two cycles before held the delayed shape's line-buffer cycle.

Every one of these hits met two or three other lookups, which the bound does not cover. The interface
notes said "meets at most one other lookup on its way" without saying which lookups count. The
background lookups were searched before the hit transferred, yet they hold its cycles. The definition
is now written down: another lookup meets a request when it is searched in the eight cycles before the
request's own search. Four cycles cover the calendar claims of fast walks, and the loss counts of the
response and general steps reach about four cycles further. The testbench counts every other request
transferred from nine edges before the hit's transfer to that edge, because in this phase each lookup
is searched one or two cycles after its transfer edge.

Cause of the missing hits
-------------------------

At seeds 80 and 82 the stage-1 and stage-2 leaf tables of the 16 hit pages put their two lines each on
line-buffer sets 0x10 and 0x11. The line buffer is direct-mapped, so each hit request evicted the line
that the other step needed and every request read the L2. The testbench now checks the second warm-up
pass and, when more than 8 of its 16 requests still read the L2, builds a second layout (VA
0x13_0220_0000, IPA set 0x23) with leaf tables of its own. Other seeds keep their stimulus unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - seeds failing of 1 to 100
     - worst measured hit (alone / with background)
     - hits left out as crowded
   * - ca2195a
     - 9, 27, 71, 100 (18 cycles); 80, 82 (no hits)
     - 9 / 18
     - none
   * - this change
     - none
     - 9 / 9
     - 132 in 74 seeds, 4 of them over 10 cycles (18, at seeds 9, 27, 71 and 100)

Every run of the bench list passes on the same build. At least 37 hits were measured with background
misses in every seed (48 at seed 82).

Not checked
-----------

- The eight-cycle window is not proven. A longer run of lost general or response steps could in
  principle protect a step from lookups further back. The testbench only shows that no hit which met at
  most one lookup exceeded 9 cycles over these 100 seeds.
- Mutants and coverage were not rerun on this bench.
