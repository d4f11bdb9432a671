Murre-TFP
=========

.. toctree::
   :maxdepth: 1

   specification
   interface
   constraints
   integration
   model
   testbench
   design_review
