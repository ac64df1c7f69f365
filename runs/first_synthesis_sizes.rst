First synthesis: cell counts and NUM_CLASSES
============================================

The plan puts 22,000 placed cells in each slice and 16,000 in the top's own
logic, and leaves ``NUM_CLASSES`` (4 to 12) to be set by the first synthesis so
that the top comes nearest its planned size. The slice does not depend on it.

We counted the top's own cells at three sizes with a quick Yosys mapping to the
ASAP7 RVT cells (slices and SRAMs as black boxes, clock gates included), and at
the planned size with the project's synthesis through OpenROAD-flow-scripts:

.. list-table::
   :header-rows: 1

   * - Level
     - NUM_CLASSES
     - Quick mapping (cells)
     - Flow synthesis (cells)
     - Flops
   * - ``bac_top``
     - 4
     - 18,932
     - 23,417
     - 3,379
   * - ``bac_top``
     - 8
     - 23,590
     - 29,309
     - 4,055
   * - ``bac_top``
     - 12
     - 28,732
     - not run
     - 4,731
   * - ``bac_slice``
     - any
     - 7,506
     - 8,350
     - 943

Every size is above the plan's 16,000, so we set ``NUM_CLASSES`` to 4, the
nearest. The per-class pool counters with their eight-delta adders (about 5,800
cells at 8 classes), the register file, the per-class statistics counters and
the four buckets are the largest units.

The slice is at about a third of its planned 22,000 cells. Neither level was
padded or cut to reach its planned size. The slice outline was re-derived from
its synthesized area (see the slice runs), and the top's die follows the slice
outline.
