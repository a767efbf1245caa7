Grison-IMD
==========

Grison-IMD is the 16x16 luma intra mode-decision engine of an AVS2 encoder.
It ranks the 33 intra modes of the square and strip partitions by SATD,
codes the best candidates with rate-distortion optimization, and returns the
winning partition, its levels and its reconstruction. It is built as one
flat ASAP7 hard macro at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   spec
   algorithm
   interface
   units
   design_review
   integration
   flow
   verification
