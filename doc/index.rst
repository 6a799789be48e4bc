LATEEN-EBU
==========

LATEEN-EBU is the embedding-bag lookup and pooling unit of a recommendation
inference accelerator, built on ASAP7 at 800 MHz for the long-life grade.

- `Specification <specification.html>`_
- `Interface <interface.html>`_
- `Control <control.html>`_
- `Testbench <testbench.html>`_
- `Protocol models <protocol_models.html>`_
- `Integration notes <integration.html>`_
- `Design review <design_review.html>`_
