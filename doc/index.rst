Windowren-HZF documents
=======================

Windowren-HZF is a hierarchical-Z occlusion pre-filter for draw routing, built in ASAP7 at 1.125 GHz.

* `Windowren-HZF specification <plan.rst>`_ gives the function, pipeline, floorplan, clocks and budgets.
* `Windowren-HZF ports and registers <interface.rst>`_ gives every port, format, register, handshake and reset.
* `Windowren-HZF design review <design_review.rst>`_ keeps the review findings with their fixes and covering runs.
* `Windowren-HZF verification plan <verification.rst>`_ lists the bench's reset cases, its probes and the mutants left.
* `Windowren-HZF integration notes <integration.rst>`_ is written for the chip integrator.
* `Windowren-HZF releases <release.rst>`_ lists what each release signs off, the hand-off views, the limits and the mutants left.
