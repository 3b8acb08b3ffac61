R01 first synthesis and the choice of T
=======================================

The full RTL was synthesized with the project's flow settings (``make synth``,
ORFS on ASAP7 at the SS corner, hierarchical, ``-noabc``, empty adder map, Vt
list RVT, LVT, SLVT) at the planned T = 6 and again at T = 4. The counts come
from ``synth_stat.txt`` of each run, on the RTL of commit 624809d for T = 6 and of
commit e9b092d for T = 4.

.. list-table::
   :header-rows: 1

   * - T
     - Cells
     - Flip-flops
     - Cell area (um2)
     - With SRAMs (um2)
     - SLVT / RVT / LVT
   * - 6
     - 113,017
     - 15,376
     - 15,755
     - 21,253
     - 42.8 / 53.4 / 3.8 %
   * - 4
     - 98,452
     - 13,060
     - 13,569
     - 19,067
     - 40.0 / 55.4 / 4.6 %

The count at T = 6 is more than twice the plan's estimate of about 52,000
cells. The plan's area estimate of about 11,000 um2 of cells was nearer, since
ASAP7 builds adders from many small cells: XNOR2 alone accounts for a fifth of
the count. The subband path is the largest unit, with twelve 16 by 16
multipliers and the 54-bit phase product. T sets the analysis and synthesis
sizes only, so no T from 4 to 8 reaches 52,000 cells, and T = 4 is the value
nearest the plan. It is the delivered value.

T = 4 lowers the prototype's stopband attenuation from 57.2 dB to 40.0 dB and
keeps a bit-exact reconstruction error of -70.0 dB (see the document on the
prototype filter), and it cuts the latency from 200 to 168 cycles.

The SLVT share after synthesis is above the product limit of 32%. It is
recovered by Vt swaps once timing is closed.
