Slice 08: outline for 52% as routed
===================================

Run 06 placed the slice at 47.1% of a 100.224 x 77.76 um outline. We carried
that database through the clock tree and global routing to see what the
later stages add, before sizing the outline again.

.. list-table::
   :header-rows: 1

   * - Stage, run 06 outline
     - Cells, taps and macros (um2)
     - Utilization
   * - Placement repair
     - 3528
     - 47.1%
   * - Clock tree and hold repair (5 root buffers, 114 tree buffers,
       367 hold buffers)
     - 3577
     - 47.7%
   * - Global route and repair
     - 3578
     - 47.7%

The slice meets timing at placement, so the later stages add only 1.4%. The
routed slice therefore needs about 3,590 um2, and 52% needs a core of about
6,900 um2. Edges are held to 0.432 um across and 2.16 um upright, so that
mirrored copies stay on the top's tracks, and to 1.3:1 at most:

.. list-table::
   :header-rows: 1

   * - Outline (um)
     - Aspect
     - Core margins, across and upright (um)
     - Core (um2)
     - Utilization at 3,590 um2
   * - 95.04 x 73.44
     - 1.294
     - 0.54, 1.08
     - 6697
     - 53.6%
   * - 95.04 x 73.44
     - 1.294
     - 0.27, 0.54
     - 6838
     - 52.5%
   * - 98.064 x 75.6
     - 1.297
     - 0.54, 1.08
     - 7122
     - 50.4%

We took the second. Its core is 94.5 um wide, and four pairs of 8.36 um banks
leave 27.6 um, so each pin channel is 6.856 um on the M4 tracks and the pairs
abut on their pinless edges.

Global routing found no overflow down to 6 um. The heat map of the router's
grid in the channels (usage in percent of the tracks after the 0.25
adjustment) read:

.. list-table::
   :header-rows: 1

   * - Channel width
     - Overflow
     - Mean usage, all layers
     - Mean usage, vertical
     - Full cells per channel
   * - 8.008 um (run 06 outline)
     - 0
     - 53.3 to 56.4%
     - 49.1 to 52.3%
     - 1 to 18
   * - 6.856 um
     - 0
     - 57.8 to 60.7%
     - 53.8 to 57.0%
     - 9 to 21
   * - 6.0 um
     - 0
     - 59.1 to 62.6%
     - 54.9 to 59.5%
     - 8 to 41

The full cells sit at the channel mouths, just below the macro row, and in
the column of the banks' pins. Both narrow runs placed and built their trees
like the chosen one.

::

    Total           662279        201135           30.37%             0 /  0 /  0
    Design area 3593 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - Outline (um)
     - 100.224 x 77.76
     - 95.04 x 73.44
   * - Core (um2)
     - 7495
     - 6838
   * - Pin channels (um)
     - 8.008
     - 6.856
   * - Utilization placed
     - 47.1%
     - 51.8%
   * - Utilization at global route
     - 47.7%
     - 52.5%
   * - WNS at global route (ps)
     - +0.3
     - +21.3
   * - Global route overflow
     - 0
     - 0

Not checked: channels narrower than 6 um, which the outline does not need.
