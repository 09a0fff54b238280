=====================================
Run 23: packer rate under other loads
=====================================

The packer's throughput target was given without its load. The workload
test measures it with every channel backlogged, 64-byte frames and payload
returned within 8 to 40 cycles, where the packer writes one ring word a
cycle. This run measures the rate under other loads, for the table of the
specification's section 9.5.

Method
======

``make packer-rates`` (tests/rates/packer_rates.py) on commit 3415d5f
copies the bench, lets its workload test take the load from plusargs, and
runs it once for each load. Only the first channels are backlogged, the
PHY reads those rings in turn and no other, and the payload comes back
within the range given. The rate is the rise of RING_WORDS over the test's
8,000-cycle window. The workload test's flow-pick checks assume every
channel backlogged and fail under the lighter loads, so only the window
line is read.

Result
======

::

   channels  return (cycles)  frame (bytes)  ring words a cycle
          8     8 to 24       64 to 64    1.001
          8     8 to 24       64 to 1500  0.996
          8    50 to 56       64 to 64    0.852
          8   120 to 128      64 to 64    0.464
          4     8 to 24       64 to 64    0.771
          2     8 to 24       64 to 64    0.398
          1     8 to 24       64 to 64    0.207

The first figure is above one because the two reads of RING_WORDS over the
register port, whose handshake crosses to cfg_clk, are not exactly 8,000
cycles apart.
One word a cycle, and so the 54.7 Gb/s target, holds with the eight
channels backlogged and payload back within 24 cycles. At longer return
times the 64-word window limits the rate, and a channel alone is limited by
its one burst in flight. Every rate is above the channels' drain of about
15 Gb/s.

Not checked
===========

Each load ran once, with the bench's default seed. Frame sizes other than
64 bytes were tried only at the shortest return time.
