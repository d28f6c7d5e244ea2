# Power over the sustained stream only, which the workload run marks.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
macro_mw.fakeram_256x64 = 1.8
