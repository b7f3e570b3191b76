Withdrawn macro check
=====================

Run ``withdrawn-macro``: the kit set-up on a clean clone of commit
``e6f9d29``, once as committed and once with a planted reference to the
withdrawn 256x128 SRAM.

The memory release withdraws ``fakeram_256x128``, and the kit set-up already
leaves all of its views out of the run-time platform copy, so a stale
reference would only fail late, in whichever tool first looks for the view.
``scripts/check_withdrawn.sh`` now searches the build's inputs for
``256x128`` (any case): ``rtl/``, ``tb/``, ``tests/``, ``flow/``,
``constraints/``, ``scripts/``, ``design.json``, the ``Makefile`` and the
sign-off configuration.
The kit set-up runs it first, before its up-to-date test, so every
``make platform`` and every ``make synth`` stops on a reference even when the
platform copy is current.

The planted reference adds the withdrawn macro's LEF to the flow's macro
list in ``flow/config.mk``:

::

   export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef

``make synth`` then stopped in the kit set-up, before synthesis started:

::

   scripts/setup_platform.sh
   flow/config.mk:27:export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
   withdrawn macro: FAIL, 256x128 is referenced in 1 file(s)
   make: *** [Makefile:17: platform] Error 1

.. list-table::
   :header-rows: 1

   * - clone
     - command
     - exit
     - result
   * - as committed
     - ``make platform``
     - 0
     - ``withdrawn macro: no 256x128 reference``, platform copy built
   * - ``fakeram_256x128.lef`` added to ``flow/config.mk``
     - ``make synth``
     - 2
     - stopped in ``platform``, no synthesis started

Not covered: ``doc/`` and the README, which name the macro as withdrawn; the
kit set-up script and the check itself, which name it to remove and find
it; the locked limits, which are kept outside the project; and a name put
together from parts (for example ``fakeram_256x$(WIDTH)``), which the
platform copy still refuses, since it has no 256x128 view.
The first ``make platform`` after this commit rebuilds the platform copy
once, because the set-up script's digest covers its own text.
