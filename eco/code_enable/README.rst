===========================
Release 1.2: code enables
===========================

The change of release 1.2 to the frozen sources of release 1.1, as two patches that make applies to a copy in ``build/chip_eco/src`` (``flow/eco.mk``). The frozen sources stay as they are, so that make still rebuilds release 1.1.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Contents
   * - ``rtl.patch``
     - ``rtl/spi_regs.v``, ``rtl/detector.v``, ``rtl/meas_assoc.v``, ``rtl/merano_core.v``
     - registers ``CODE_EN0`` to ``CODE_EN3``, ``VERSION`` 0x02, the enable bit in each lane's detector entry, the enable of the target in association
   * - ``verification.patch``
     - ``model/``, ``tb/``, ``tests/``, ``design.json``
     - per-code enables in the reference model, three generated cases, register checks in the testbench, the unit benches of the changed units

``make eco-units`` builds and runs the unit benches of the changed units in that copy, in CI and in the release run.

The interface document describes the registers (Code enables), and the specification the point of effect. Synthesis of the patched RTL gives ``build/chip_eco/synth.v``, from which ``flow/eco_cones.py`` lists the cones to copy into the routed chip and ``flow/eco_patch.tcl`` copies, places and routes them. The record of the ECO is ``runs/eco_code_enable.rst``.

Each patch is the difference between the frozen file and the changed one (``diff -u`` with one path level), and is written by hand with the change, not generated.
