Atsugi-FMC documents
====================

Atsugi-FMC is a lossy feature-map compression codec in ASAP7 at 1.0667 GHz. It packs INT8
activation tiles from the NPU into bit planes under a per-tile budget and writes them to
LPDDR5X over AXI4.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - *Atsugi-FMC plan*
     - Pipeline, memories, clocks, resets and test, partitions, floorplan and budgets
   * - *Atsugi-FMC interface*
     - Ports, registers, codec arithmetic and reset behaviour, as seen from outside
   * - *Atsugi-FMC design review*
     - Failing cases found in the plan, their fixes and the runs that cover them
   * - *Atsugi-FMC integration notes*
     - Clocks, resets, power, pins, programming sequence and revision B for the SoC
   * - *Atsugi-FMC verification*
     - Testbench, its runs and the reference model
   * - *Atsugi-FMC constraints*
     - Timing constraints by level and mode, and the reasons for each exception
   * - *Atsugi-FMC flow*
     - Synthesis, floorplan, power grid, placement, clock tree, routing and sign-off steps
