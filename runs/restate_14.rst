Constraints restated by period
==============================

The mode SDCs now take the core clock's period from ``CLK_PERIOD`` and the shift
period from ``SHIFT_PERIOD``, which each sign-off configuration sets per mode.
Every bound that follows the period is derived from it. We ran the 80 MHz
configuration's timing group on the release 1.3 layout (commit a5bf8d1, a kept
copy of its build) with the restated files, to show that nothing moved:

.. code-block:: text

   signoff run -j 4 signoff/dulcimer_imm.toml --only timing -D layout=build/flow13
   PASS  slack        45 of 45 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: period_ns=12.5 setup_slack_ns=0.64392 hold_slack_ns=0.091205 timed_endpoints=79878
            exceptions=20 excepted_endpoints=14060 max_delays_ns=102.5

All 43 timing figures of the report (slacks by mode and corner, clock arrivals,
skews, slew, wire capacitance, exception counts) equal those of release 1.3's
sign-off run so_13 to the last digit.

The same layout under the 100 MHz configuration fails setup, as expected
before any change:

.. code-block:: text

   signoff run -j 4 signoff/dulcimer_imm_100.toml --only timing -D layout=build/flow13
   figures: period_ns=10 setup_slack_ns=-1.8561 hold_slack_ns=0.091205 timed_endpoints=79878
            exceptions=20 excepted_endpoints=14060 max_delays_ns=100
   SIGNOFF FAIL dulcimer_imm_100 (not signed off): 7 passed; failed: slack

The grade's bench item (``signoff run signoff/dulcimer_imm_100.toml --only
design,bench``) passed 16 of 16 items on the release 1.3 RTL, with its twelve
runs at 10.0 ns and ``pclk`` at five phase offsets.
