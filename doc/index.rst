============
Cheyenne-IFU
============

Cheyenne-IFU is the two-block-ahead instruction fetch unit of a wide out-of-order server core, built in ASAP7 for
800 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   protocol_models
   design_review
   integration
