# PORT BUFFERS
# Every switching port gets a buffer of its own. They go in here rather than
# before global placement, because the scan chains are stitched to the scan
# ports while these still drive nothing. Outputs get a larger buffer for the
# top's wire to the next register.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)
