Yenisei-CLT documents
=====================

.. toctree::
   :maxdepth: 1

   plan
   interface
   floorplan
   design_review
   verification
   integration
