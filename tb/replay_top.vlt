`verilator_config

// The tiles are costed from their own netlists, so their RTL stays out of the top's dump.
tracing_off -file "rtl/*"
