Final revision: first synthesis and bank placement
==================================================

The final revision's bank was synthesized and taken through global route with the committed flow
(``make bank-grt REV=final``, 4 threads), in the base revision's bank outline, pins and SRAM places. The
question was whether the packed path fits the bank that the base fills to 70.5% after routing, and
whether the half-splitting of the adder's shifters costs the E stages their slack.

Synthesis
---------

The base revision's bank was synthesized again from the new RTL tree (``make bank-synth REV=base
BUILD=build/base-check``). Its netlist equals the frozen one line for line once the ``src`` attributes,
which carry source line numbers, are removed. Only those line numbers moved, because the packed path
sits under ``ifdef SAU_REV_FINAL``.

.. list-table::
   :header-rows: 1

   * - ``sau_bank``, synthesis
     - Base
     - Final
   * - Cells
     - 9,933
     - 10,845
   * - Of which ``sau_fpadd`` with its leading-zero counters
     - 3,867
     - 4,779
   * - Standard-cell area (um2)
     - 1,319.5
     - 1,427.5
   * - ``sau_fpadd`` area (um2)
     - 483.8
     - 591.8

The packed path adds 912 cells (9.2%) to a bank, all of them in the adder. Over four banks that is
3,648 cells on the base's 44,865, or 8.1%, close to the 8% that the requirements expect, and 432 um2
of cell area against the 814 um2 that the 56% utilization limit leaves.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - ``sau_bank``
     - Base (frozen run)
     - Final
   * - Density after placement (cells and SRAMs over the core)
     - 66.2%
     - 70.7%
   * - Worst setup after placement, SS (ps)
     - +32.1
     - +24.5
   * - Worst setup after global route, SS (ps)
     - -0.7
     - +7.8
   * - Worst hold after global route, FF (ps)
     - +9.2
     - +12.3
   * - Global route overflow
     - 0
     - 0
   * - Routing use M2 / M3 / M4 / M6
     - 49.7 / 39.6 / 32.2 / 23.6%
     - 51.0 / 43.0 / 33.7 / 27.3%

The worst setup path is the same in both revisions: the update port (850 ps of input delay) through
the landing-slot select into ``u_front/candidate_value``. The adder is not on it. The worst setup slack
of each adder stage at global route, SS, read from the databases::

    stage   base      final
    E1      +211.2    +244.3
    E2      +396.1    +272.0
    E3      +130.8    +183.2
    E4      +163.8    +147.8

The right shifter's masks cost E2 124 ps, and E4 lost 16 ps. No stage comes near the bank's worst
path, so the masks stay where the RTL puts them.

Decision
--------

The final bank closes in the base's bank outline with no overflow and better setup than the base at
the same stage. The bank outline, pins and SRAM places are kept for both revisions, so the base
revision is not rebuilt.
