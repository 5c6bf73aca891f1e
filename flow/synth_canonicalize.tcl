# Register arrays become flops word by word right after elaboration. Left to synthesis, memory_share and
# opt_mem_widen pack small arrays into wide rows before memory_map, so slot_line_q, slot_node_q,
# pin_entry_set_q and six other arrays came out named by row and bit, and 23 read registers lost their names;
# sign-off's rtl check could then not pair them with the RTL's registers (trial_11).
yosys proc
memory_collect
memory_map
