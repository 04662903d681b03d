Trial synthesis and the choice of WINDOW
========================================

The first synthesis ran the full slice, four lanes and eight SRAMs, through ORFS Yosys with the restricted library (flat, ``SYNTH_ARGS = -noabc``, empty adder map, LVT, RVT and SLVT), once for each end of the accepted WINDOW range and once at the planned value. The RTL was the first complete version, before the lane units were finished, so the counts moved afterwards.

========= ========== ======== ============= =======
WINDOW    Cells      Flops    Area (um2)    SLVT
========= ========== ======== ============= =======
28        102,852    14,747   13,495        12.2%
32        108,414    15,443   14,112        15.0%
40        116,895    16,819   15,086        16.7%
========= ========== ======== ============= =======

Area includes 2,200 um2 of SRAM. Lines from the synthesis report at WINDOW 32::

   108414 1.41E+04 cells
   15443  4.5E+03   DFFHQNx1_ASAP7_75t_L
     202   53.013   ICGx1_ASAP7_75t_L
       8  2.2E+03   fakeregfile_128x64

A window position costs about 1,250 cells, 170 flops and 130 um2. About 68,000 cells do not depend on WINDOW. A hierarchical run placed them: the traceback units hold 54,436 cells (token store of 128 entries and survivor store of 64 entries in flops, with their write decoders and read multiplexers), the cost rings 31,192 and pricing 18,477. The requirements' estimate of about 54,000 cells cannot be reached anywhere in 28 to 40, so WINDOW was set to 28, the value nearest to it.

With the finished RTL, synthesis at WINDOW 28 gives 107,691 cells and 14,121 um2 (``make synth``, see the run table). The locked limits plan 108,000 cells, so the size check allows 162,000.

Not run: a synthesis at WINDOW 28 to 40 with the finished RTL, apart from 28.
