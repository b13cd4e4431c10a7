# ----------------------------------------------------------------------------
# razorbill_acq_v6_bist.toml  Power of release 6.0 during a BIST run
# ----------------------------------------------------------------------------

include = "signoff/razorbill_acq_v6.toml"

# Release 6.0's configuration with the power check's activity counted over
# the BIST alone, from the accepted start to done, as the bench's BIST run
# prints them (FIGURE mbist_start_ns and mbist_end_ns). It serves only
# make v6-bist-activity, which names that run with -D power_run and runs the
# power and drop checks (--only power,ir).
[power]
from_ns = "mbist_start_ns"
to_ns   = "mbist_end_ns"
