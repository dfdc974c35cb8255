Run speed-2: the 1.2 GHz top's overflow
=======================================

The first layout of the 1.2 GHz grade (run speed-1) left 4 M2 gcell edges a
track short at the top's global route, where the 1.1 GHz grade leaves 1. The
flow allows 4 (``HUB_OVERFLOW_LIMIT``) and the detailed router cleared them,
but the grade should not stand worse than the release. Three layouts of the
top's tree stage and global route followed, on the bank of run speed-1.

Cause
-----

Three of the four edges lie at column 0's first station band, where the
1.1 GHz edge lies, and one at (184.7, 106.6) in column 1's south band. A
global route of the tree stage's database on its own reproduces both
grades' counts in a few seconds, and served to compare them:

.. list-table::
   :header-rows: 1

   * - Figure, station bands over columns 0 and 1
     - 1.1 GHz
     - 1.2 GHz
   * - Slew buffers of the placement's repair in the station rows
     - 320
     - 394
   * - Nets over 40 um with every pin in one station band
     - 301
     - 398
   * - Buffers inserted by the placement's repair, whole top
     - 1,494
     - 1,807
   * - Capacitance violations that it repaired
     - 54
     - 197

The number of cells in the station rows is about the same in both grades.
What differs is the bus segments that run along a station row from one
repeater to the next. A station register (SDFHx1) leaves a gcell of its row
1 to 4 free M2 tracks, so each such segment takes one of very few tracks.
Over the column 1 edge, 11 of the 18 nets are column 2's response segments
with repeaters about 100 um apart inside the band. Removing the 398 in-band
segments from the route gives 0 edges.

Attempts
--------

Each attempt moves buffers on signal nets out of the ``HUB_BUFFER_FREE_ROWS``
spine rows next to each bank edge, east of the strip, in the tree stage's
hook before its last legalization. The tree's buffers and the banks' clock
buffers stay where they are.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflowing edges
   * - speed-1
     - none
     - 4
   * - speed-2a
     - 5 rows, moved to the first row beyond (575 buffers, 135 legalized
       back, since that row filled up)
     - 1, at column 1's south band
   * - speed-2b
     - 10 rows
     - 5, in the middle rows of the spine
   * - speed-2c
     - 5 rows, each buffer moved 5 rows in, so that they spread over rows
       5 to 9 (36 legalized back)
     - 5, at column 0's first stations

Layout speed-2b left only 40 in-band segments, but moved the crowding into
the middle rows. Layout speed-2a is kept: ``flow/grade.mk`` sets
``HUB_BUFFER_FREE_ROWS`` to 5 for the 1.2 GHz grade and to 0 for the
1.1 GHz grade, whose tree stage gave the same database as before, byte for
byte. The hook stops the run when the spine has too few rows for the
setting, and was seen to stop at 20 rows (36 spine rows).

.. list-table::
   :header-rows: 1

   * - Figure
     - speed-1
     - speed-2a
   * - Overflowing edges at global route
     - 4
     - 1
   * - Detailed route violations
     - 0
     - 0
   * - Top setup at SS and hold at FF, flow's report
     - 0.0 and +8.6 ps
     - 0.0 and +9.0 ps
   * - Flat insertion and skew at SS
     - 572.6 and 90.2 ps
     - 573.2 and 91.5 ps
   * - Flat skew at FF
     - 55.8 ps
     - 57.4 ps
   * - Flat hold at FF
     - +3.0 ps
     - +6.1 ps
   * - Top hold buffers
     - 1,481
     - 1,492
   * - Wire length, global and detailed route
     - 793,767 and 664,735 um
     - 796,361 and 668,258 um

Flat timing passed on every line. The remaining edge, like the 1.1 GHz one,
is a track short at one gcell, and small changes move the count either way:
on speed-2a's database, a global route without the stations' 46 scan-enable
nets gives 4 edges.

What was not checked
--------------------

Only the sign-off command's parasitics, slack and clock checks of the top
ran on layout speed-2a before the release run, which signs it off whole.
