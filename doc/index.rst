RBP engine
==========

The RBP engine posts receive buffers for one PCIe Gen6 x16 host interface of
a SmartNIC. It is built in ASAP7 for a 1.0 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   handoff
   design_review
