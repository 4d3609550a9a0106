# ---------------------------------------------------------------------------
# setup_miss.sdc   Setup uncertainty above the period, for the fault test
# ---------------------------------------------------------------------------
# Units are ps. Read after the top's SDC, it leaves every setup check with
# negative slack.

set_clock_uncertainty -setup 2000 [all_clocks]
