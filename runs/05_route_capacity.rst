Run 05: global route without overflow
=====================================

Run 04 left 6 tracks of overflow after global routing. Every overflowing
gcell straddled the pin edge of a macro column, mostly where two stacked
banks meet (payload banks 2 and 3 at x 119 um, control-word banks at
x 169 um)::

   violation type: Horizontal congestion
        comment: capacity:14 usage:15 congestion:1
        bbox = (118.5600, 141.9300) - (119.1300, 142.5000) on Layer -

Five changes were judged at global route, on the same placement where the
change allowed it:

.. list-table::
   :header-rows: 1

   * - change
     - overflow (tracks)
     - kept
   * - platform adjustment of 25%, M6 at 10% (run 04)
     - 6
     - no
   * - 20% on M2 to M7, M6 at 10%
     - 8
     - no
   * - a half-density strip along each pin edge
     - 8 (the placer ignores partial blockages)
     - no
   * - a hard 1 um strip along each pin edge
     - 3
     - yes
   * - routing blockages on M3 and M4 in the gaps between stacked banks
     - 6 (placement moved)
     - no
   * - 20% on M2 and M3, 10% on M5 and M7, none on M4 and M6
     - 0
     - yes

M4 holds every SRAM pin and their horizontal access, and M6 is the only
horizontal layer over the macro columns, which the buses to playout cross.
With their full capacity the route closed. The global route target now
fails if the router leaves any congestion report, so detailed routing only
starts from a route without overflow.

Detailed routing then finished with no violations, and the antenna check
found none (ASAP7 has no antenna rules). The whole sign-off of this layout is
run 06.
