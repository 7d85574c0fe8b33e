Pennywort-CPT
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   integration
   skew_schedule
   hold_buffers
