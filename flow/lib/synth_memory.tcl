# Register arrays as flip-flops

# Map every inferred memory to flip-flops ahead of the coarse synthesis. Its
# memory pass would otherwise join neighboring words into wider ones (the
# request queue's eight 64-bit slots become two 256-bit words), and the flops
# then take the wide word's index, which names another slot than the RTL does.
# Yosys's proc goes through the yosys command, because Tcl has its own proc.
yosys proc
opt_clean
memory_collect
memory_map
