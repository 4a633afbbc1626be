Bandundu-OD obstacle extractor
==============================

Bandundu-OD is the U-disparity obstacle extractor of the stereo SoC, built in IHP SG13G2 for 115 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   labeling
   constraints
   integration
   design_review
   release
