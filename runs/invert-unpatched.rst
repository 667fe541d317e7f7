The invert run on the derivative's RTL
======================================

The ``invert`` run of the ECO's patched testbench must fail on the RTL that has no
``DAC_INVERT``. It was run once, at commit 02e8d33, in a scratch copy of the checkout
with the model, case generator and testbench patches applied and the RTL left as the
derivative's (``rtl/``), by ``signoff run --only bench`` on a configuration that names
that copy. The same copy with the RTL patch as well passed every run. This is not a make
target, and CI does not repeat it.

::

  FAIL  bench        13 of 14 items passed, 13 s
          fail run/test=invert: BENCH FAIL, after: ERROR register read 0x017 of cycle 5350:
          cfg_err 1, expected 0

The run went on after its first error: the DAC words differed from the patched model's in
15,063 cycles from cycle 6872, and all 24 writes that the case makes around the clearing
of pending were refused. The nine existing runs passed on the derivative's RTL with the
patched testbench, with the same output as the derivative's own testbench.
