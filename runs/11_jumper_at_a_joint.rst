.. ============================================================================
.. 11_jumper_at_a_joint.rst : DRC marker from a pin jumper with a joint
.. ============================================================================

=================================================
Run 11: DRC marker from a pin jumper with a joint
=================================================

1. Run
======

The kit's DRC deck checks 52 of the die's 260 windows of about 10 um, and
``--seed`` draws other windows (run 13). On the layout of run 10, which
commit ``956896c`` rebuilds unchanged, seed 3 found one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1162 s
         fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as
         M1 along the direction perpendicular to the M1 length' at
         (23.95, 83.56) in stlf; stock blocks have none

Seeds 1, 2 and 4 found none. The whole sign-off run of commit ``956896c``
(started as the closing run) was stopped, because its layout held this
marker.

2. Cause and fix
================

The net ``u_apb._1304_`` runs the router's own M1 at x = 23.949 um from a V1
via at y = 83.547 um to one at 83.619 um, in two pieces that meet at 83.565
um, the access point of a cell's M1 pin, where the cell's V0 lies:

.. code-block:: text

   NEW M1 ( 23949 83565 ) ( * 83619 )
   NEW M1 ( 23949 83547 ) ( * 83565 )
   NEW M1 ( 23949 83619 ) VIA12
   NEW M1 ( 23949 83547 ) VIA12 ;

The ECO stage looked only for jumpers of exactly two pieces 36 nm long (run
08), and this one is 72 nm. It now takes as a jumper every run of router M1
pieces on one net and track that joins two V1 vias and has an inner joint
without a via, and mirrors the cell at the joint (commit ``f27b444``).

.. table:: Jumpers found

   ===================================  ==================  ==================
   Layout                               Old rule (36 nm)    New rule
   ===================================  ==================  ==================
   Routed, before the ECO stage         5                   10
   Final of run 10, after the ECO       0                   3
   Final with the new rule              not run             0
   ===================================  ==================  ==================

Of the three jumpers that the old rule left in the final layout, two lay in
windows that seeds 1 to 4 checked without a marker, so the new rule also
catches runs that the deck passes. Mirroring their cells costs nothing.
With the new rule the ECO stage of the same routed database mirrored ten
cells, and none was left after the first round. The flow's own figures
after it: setup +46.1 ps at SS, hold +6.4 ps at FF, no router violation.
