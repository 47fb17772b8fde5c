# PORT BUFFERS
# Every switching port gets a buffer of its own, placed beside its pin. They go
# in after global placement, because the scan chains are stitched to the scan
# ports while these still drive nothing.
buffer_ports -inputs -buffer_cell $::env(INPUT_PORT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)
