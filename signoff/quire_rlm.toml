include = "signoff/quire_rlm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/quire_rlm/results/1_2_yosys.v"
odb = "build/quire_rlm/results/6_final.odb"
gds = "build/quire_rlm/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after placement, so the synthesized netlist has no scan flops and scan_out is tied low in the RTL. Both pins are 0 in functional mode (Quire-RLM specification, Modes)."

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The pin asserts asynchronously into the core reset synchronizer and enters the mem domain through a plain two-stage synchronizer (Quire-RLM specification, Resets). It is held high in shift mode."

[[crossing]]
scheme = "reset"
from = ["mem_rst_n"]
modes = ["func"]
reason = "AXI4 ARESETn asserts asynchronously into the mem reset synchronizer and enters the core domain through a plain two-stage synchronizer (Quire-RLM specification, Resets). It is held high in shift mode."

# POINTERS
# The top bit of a binary count and of its Gray code have the same next state, and synthesis keeps one flop for
# the two under either name, so each pointer's top bit is named by the pattern NAME_*[TOP] ahead of its Gray bits.
[[crossing]]
scheme = "synchroniser"
from = ["u_mem_crossing.u_wcmd_fifo.write_*[2]", "u_mem_crossing.u_wdat_fifo.write_*[2]", "u_mem_crossing.u_rcmd_fifo.write_*[2]", "u_mem_crossing.u_bresp_fifo.read_*[5]", "u_mem_crossing.u_wcmd_fifo.write_gray", "u_mem_crossing.u_wdat_fifo.write_gray", "u_mem_crossing.u_rcmd_fifo.write_gray", "u_mem_crossing.u_bresp_fifo.read_gray"]
reason = "Gray pointers from core to mem into two-stage synchronizers (Quire-RLM specification, Crossing depths). The top bit crosses from the flop that synthesis keeps for the equal binary and Gray bits."

[[crossing]]
scheme = "synchroniser"
from = ["u_mem_crossing.u_wcmd_fifo.read_*[2]", "u_mem_crossing.u_wdat_fifo.read_*[2]", "u_mem_crossing.u_rcmd_fifo.read_*[2]", "u_mem_crossing.u_bresp_fifo.write_*[5]", "u_mem_crossing.beat_write_*[3]", "u_mem_crossing.u_wcmd_fifo.read_gray", "u_mem_crossing.u_wdat_fifo.read_gray", "u_mem_crossing.u_rcmd_fifo.read_gray", "u_mem_crossing.u_bresp_fifo.write_gray", "u_mem_crossing.beat_write_gray"]
gated_by = ["u_clock_reset.g_core_copy[8].copy_q", "u_mem_crossing.core_reset_age[3]"]
reason = "Gray pointers from mem to core, the read-beat ring's write pointer among them, into two-stage synchronizers (Quire-RLM specification, Crossing depths). The top bit crosses from the flop that synthesis keeps for the equal binary and Gray bits. The core half's clear, from its reset copy and the four-cycle reset age, forces both stages (Quire-RLM specification, Resets)."

# FIFO ENTRIES
[[crossing]]
scheme = "qualified"
from = ["u_mem_crossing.u_wcmd_fifo.g_entry[*].entry_data"]
reason = "Write command entries are read in place, and the AW register and its skid load only while the synchronized write pointer shows an entry (Quire-RLM specification, Memory port and IDs)."

[[crossing]]
scheme = "qualified"
from = ["u_mem_crossing.u_rcmd_fifo.g_entry[*].entry_data"]
reason = "Read command entries are read in place, and the AR register and its skid load only while the synchronized write pointer shows an entry (Quire-RLM specification, Memory port and IDs)."

[[crossing]]
scheme = "qualified"
from = ["u_mem_crossing.u_wdat_fifo.g_entry[*].entry_data"]
reason = "Write pairs are read in place. Their beats enter the beat ring, and their two and last flags move the read pointer and the burst count, only while the synchronized write pointer shows the pair (Quire-RLM specification, Memory port and IDs)."

[[crossing]]
scheme = "qualified"
from = ["u_mem_crossing.u_bresp_fifo.g_entry[*].entry_data"]
reason = "Write responses are read in place, and the arbiter's response valids, its halt and the error pulse take the ID and error bits only with a valid from the synchronized write pointer (Quire-RLM specification, Memory port and IDs)."

[[crossing]]
scheme = "qualified"
from = ["u_mem_crossing.g_beat_slot[*].slot_q"]
reason = "Read beats are read in place from their slots. The pair and park decisions, the parked beat's clock gate and the arbiter's data gate and valids all need a beat count from the synchronized ring write pointer (Quire-RLM specification, Memory port and IDs)."

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "Every AXI4 transfer moves 32-byte beats at 32-byte aligned addresses: chunks are 128-byte aligned, descriptors are read and written at 32-byte aligned addresses, and ring beats hold eight entries from a RING_BASE with bits [11:0] zero (Quire-RLM interface, Memory layout and Registers)."

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "Bursts are one or four beats, so AxLEN is 0 or 3 and its bits [7:2] are always 0 (Quire-RLM interface, Ports)."

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "Every AXI4-Lite response is OKAY, unmapped addresses included (Quire-RLM interface, Registers)."

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "Register accesses are 32 bits wide and wstrb is ignored (Quire-RLM interface, Registers)."
