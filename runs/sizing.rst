Sizing of NUM_CLASSES
=====================

The plan sets the class count after the first synthesis, to the value that comes nearest 32,000 cells.
We synthesized the full RTL flat against the slow library with ``scripts/count_cells.sh N`` (Yosys
``synth -flatten``, ``dfflibmap`` and ``abc`` with the sg13g2 slow Liberty) at commit 414130a plus the
transmit units, for three class counts. The SRAMs are read as black boxes from their Liberty views, and
the cell counts of Yosys include the nine SRAM instances as one cell each, without their area.

.. list-table::
   :header-rows: 1

   * - NUM_CLASSES
     - Cells
     - Flip-flops
   * - 8
     - 37,758
     - 9,661
   * - 6
     - 35,593
     - 9,450
   * - 4
     - 34,696
     - 9,201

Four classes come nearest, and the top sets ``NUM_CLASSES = 4``. The class count moves only the class
queues and the gate control. Most cells sit in storage that does not depend on it: the 28-word video
buffer (about 6,000 cells), the configuration registers (about 3,500) and the five Gray-pointer FIFOs.
These counts come from a generic flat synthesis, not from the synthesis script of the flow, which
keeps hierarchy and adds scan flops later.
