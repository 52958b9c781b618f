Goulburn-RAKE
=============

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   verification
   design_review
