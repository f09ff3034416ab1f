Roller-DPD adapter
==================

.. toctree::
   :maxdepth: 2

   specification
   interface
   physical
   integration
   model
   verification
   checks
   design_review
