===========
Link jammer
===========

The link jammer sits in line with four ports of a SAS, SATA and Fibre Channel
protocol analyzer and can corrupt, drop or replace frames and primitives on
each link at full rate. It is built on IHP SG13G2 at 106.25 MHz as one top,
``jammer``, with four copies of one hardened lane partition, ``lane``.

These documents are written for the design team and for chip integration.

* `Link jammer specification <specification.rst>`_ gives the function of the
  lane and the top, clocks, resets, modes, floorplan and power, and derives
  the main sizes and margins.
* `Link jammer interface <interface.rst>`_ gives every port, register, field
  and format, and the outcome wherever two requests meet.
* `Integration notes <integration.rst>`_ cover the views handed over, the
  boundary clocks and resets, pin order, power hookup and scan chains.
* `Design review <design_review.rst>`_ keeps the review findings with their
  fixes and the tests that cover them.
* `Releases <releases.rst>`_ gives each release with its changes, targets,
  figures and release run, and lists the open items and known weaknesses.
