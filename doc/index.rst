Floydada-NR
===========

Floydada-NR is the FP16 denoising engine of one camera pipe in the ISP. Eight tiles filter
groups of sixteen 8x8 blocks with a 3D Haar transform and hard threshold, fed on a 128-bit
stream from the line buffer and sending filtered rows on to the aggregation block. It is built
on ASAP7 at 800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   release
