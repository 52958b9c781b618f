Goulburn-RAKE
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   grade
   integration
   verification
   design_review
