First full synthesis
====================

The first synthesis of the whole tile read every unit of the RTL at full size, with ``BUFFER_DEPTH`` at its planned value of 4. It was run with ``make synth`` (Yosys, flat, ASAP7 SS libraries, LVT and RVT cells, flops mapped to DFFHQN so that the floorplan stage can swap them for SDFH) on the RTL as first integrated, shortly before commit 2a2d9c0.

Lines from the Yosys statistics::

       60496 6.56E+04 cells
       Chip area for module '\llc_tile': 65626.241700

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, with the 22 macros
     - 60,496
   * - flops
     - 14,228
   * - clock gates
     - 58
   * - buffers and inverters
     - 2,955
   * - standard-cell area (Liberty areas, macros left out)
     - about 9,416 um2
   * - LVT, RVT, SLVT cells
     - 45,925, 14,549, 0

The tile comes out about a fifth above the 50,000 cells that the specification expects. The buffer depth is the parameter that moves size most, and depth 3 would come nearest 50,000 cells. It cannot be used, because the two local VC1 queues then drain at 2 x (3 - 1)/5 = 0.8 flit per cycle, below the one flit per cycle that a read hit every five cycles needs, so a hit would take 6.25 cycles against the limit of 5. Depth 5 adds cells. Depth 4 is therefore kept, and the bench measures 5.0 cycles per hit with it.

The largest contributors were the network interface's eject queues and line buffers (about 4,200 flops), the router's input buffers (about 4,900 flops), the segment checker's two 576-bit input registers and the 1,792 pseudo-LRU flops.

The same netlist at commit fa7b7f5, with the error log's input registers, has 61,120 cells and 14,461 flops.
