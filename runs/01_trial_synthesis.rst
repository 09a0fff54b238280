===================================
Run 01: trial synthesis and sizing
===================================

The first synthesis of the full RTL was run at the planned PROFILES = 4, in
the project flow (ORFS synthesis, ``SYNTH_ARGS = -noabc``, Vt list LVT RVT
SLVT, slow corner), and a plain Yosys mapping of the same RTL was run at
PROFILES = 4 and 2 to see how far the parameter moves the count.

.. table:: Cell counts of the trial synthesis

   ========  ===================  =======  ============  =============
   PROFILES  Synthesis            Cells    Flip-flops    Cell area um2
   ========  ===================  =======  ============  =============
   4         project flow (ORFS)  106,882  23,033        15,077
   4         plain Yosys mapping  111,642  about 23,000  not read
   2         plain Yosys mapping  103,080  about 20,700  not read
   ========  ===================  =======  ============  =============

The ORFS report gives, for PROFILES = 4::

   106882 2.88E+04 cells
    23033 6.72E+03   DFFHQNx1_ASAP7_75t_L
      752  197.355   ICGx1_ASAP7_75t_R
       20 1.38E+04   fakeram_256x64
   Chip area for module '\cwp': 28836.729220

The count is about twice the estimate of 50,000 instances. Flip-flops are the
largest share, and most of them do not scale with PROFILES: the per-queue
counts and head slots (3,072), the BIND table (1,536), the ring write buffers
and the payload pipeline. Each profile step moves the count by about 4,300
cells, not by the planned 2,300 flip-flops' worth, so no value in the accepted
range reaches 50,000.

Decision: PROFILES is set to 2, the value nearest the estimate. No function is
cut and nothing is padded. The outline is sized from the PROFILES = 2
synthesis (run 02). The count above the estimate is listed as an open item in
the README.
