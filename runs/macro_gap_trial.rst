Trial: a gap between stacked macros
====================================

The routed second pass kept 5 M4 spacing violations through 64 detailed-route passes, each at the
lowest pin of an upper macro of an abutted pair (walk-cache ways 0/1 and 2/3 of both stages, line
buffer data_lo/data_hi).

Cause
-----

``rd_out[0]`` of ``fakeram7_128x64`` and ``fakeram7_64x256`` is an M4 rectangle from 0.048 to 0.072 um
above the macro's bottom edge, and the M4 obstruction of the macro below covers its whole width. The
technology LEF's M4 spacing table asks 0.072 um from a shape 0.025 um or wider, so an abutted pin is
24 nm short, on fixed shapes that no rerouting can move. Since the M4 y-tracks have a 0.048 um pitch
and both heights are whole pitches, the smallest gap that keeps the pins on track is one pitch
(0.096 um of spacing). The 48 nm strip lies inside the 1.08 um halos, so rows and taps are unchanged.

Run
---

Floorplan of this commit on the frozen netlist, ``do-floorplan do-place`` at four threads, then
``make check-place`` and ``make check-floorplan``:

.. list-table::
   :header-rows: 1

   * - figure
     - second pass
     - with the gap
   * - cells placed
     - 83,800
     - 83,776
   * - setup WNS at SS, placed, ideal clocks
     - +18.8 ps
     - +21.3 ps
   * - hold WNS, ideal clocks
     - -9.0 ps
     - -8.4 ps
   * - check-place, check-floorplan
     - pass
     - pass

A detailed route of a window cut from the placed database (the 18 macros, the grid and the 58 nets
on pins within 1 um of a shared macro edge) gave 0 violations after its second pass with the gap,
and the same 5 M4 spacing markers through pass 10 on the abutted layout. A full detailed route with
the gap has not run; the pending row stays until one does.
