# Power is counted from the first to the last shift cycle after the chains
# were filled, so the reset and the register accesses around them are left out.
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
