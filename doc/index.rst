Felloe-EQ
=========

Felloe-EQ is the bitline-interference equalizer of a 16-channel TLC SSD
controller, delivered as the ASAP7 hard macro ``felloe_eq`` at 1.35 GHz.
Start with the specification, then read the interface before you write a
testbench or connect the block.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   integration
   design_review
   release
