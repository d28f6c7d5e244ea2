# Power over the sustained stream only, which the workload run marks. The
# partitions count with the power of their own functional run.
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
macro_mw.fakeregfile_64x64 = 1.0
