Langur-BEV
==========

Langur-BEV is the recurrent bird's-eye-view feature aligner of the vision SoC.
Each frame it warps the previous hidden-state grid of 192 x 192 cells by the
ego pose and fuses it with the current features in a convolutional gated
recurrent cell. The block is built in ASAP7 at 943 ps as one top level and
four copies of a 48-column stripe partition.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   verification
   design_review
