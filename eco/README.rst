.. ============================================================================
.. README.rst : the ECO revisions' changes to the frozen files
.. ============================================================================

===========
ECO patches
===========

The frozen RTL, testbench and documents of the base stay as they are, so
that ``make`` still rebuilds the base database. Each ECO revision keeps its
change to them as one patch, which ``make`` applies to a copy of the
frozen files before it synthesizes the changed RTL and patches the routed
base database.

.. table:: Patches

   ======================  ==========================  =================================
   Patch                   Revision                    State
   ======================  ==========================  =================================
   ``stlf_eco_a.patch``    ECO (a), replay code        RTL, testbench, specification and
                                                       interface
   ``stlf_eco_b.patch``    ECO (b), threshold          RTL, testbench, specification and
                                                       interface
   ======================  ==========================  =================================

Each patch is written by ``diff_patch.sh`` from a checkout of the base and a
copy edited by hand:

.. code-block:: sh

   eco/diff_patch.sh BASE_CHECKOUT EDITED_COPY > eco/stlf_eco_a.patch
