# Flugelhorn-IOC sign-off configuration of release 3.1, the 1 GHz speed grade
include = "signoff/ioc_fast.limits.toml"
design = "build/fast/design.json"
# A flat block of 60,000 cells and 24 macros: every tool gets six times its usual time. The timing
# audit traces each of the 1,332 input bits on its own, before and after the exceptions, and each
# trace took 3 to 10 s on the routed layout at SS (SHIFT slowest); at three times it was stopped
# after 180 minutes, 634 to 1,546 bits into its second pass (runs/release-3.1.rst, "Whole run")
patience = 6

# Release 2.1's patched RTL with the speed grade's patches (release 3.1), synthesized and
# laid out for the 1.0 ns mesh period
[files]
synth = "build/fast/syn/ioc.synth.v"
def = "build/fast/route/7_eco.def"
gds = "build/fast/route/7_eco.gds"

# Modes: the first is the main one
[[mode]]
name = "full"
sdc = ["constraints/fast/ioc_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/fast/ioc_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/ioc_shift.sdc"]

# SRAM macros: the kit's typical Liberty and LEF, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/macros/fakeram7_64x28.v"]

# Inputs that the logic never reads, each as the interface specification allows
[[allow]]
what = "unread_input"
names = ["io_in_hdr[126]", "io_in_hdr[127]"]
reason = "reserved request header bits, which the IOC ignores (Interface, Request header); the inbound buffer keeps its own flags in these two bit places"

[[allow]]
what = "unread_input"
names = ["mesh_snp_opcode", "mesh_cmp_opcode"]
reason = "the snoop and completion channels each carry one message kind, SnpInv and GntE, so their opcodes are not decoded (Interface, Fabric interface)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register address bits 1 and 0 are ignored (Interface, Register port)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register field lies above bit 5 (ERROR.POISON_SENT), and write data bits above a register's fields are ignored (Interface, Register port)"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_mesh_n", "rst_io_n", "rst_reg_n"]
to = ["u_mesh_ckmux.*", "u_io_ckmux.*", "u_reg_ckmux.*"]
reason = "the clock switches are cleared only while all three resets are low, as at power-on; each enable flop is released with its data input equal to its reset value, and the switch synchronisers resolve the rest"

[[crossing]]
scheme = "other"
from = ["rst_mesh_n"]
to = ["u_mesh_mark.mark", "u_buf_mark.mark"]
reason = "each reset mark is cleared by rst_mesh_n and released with its data input at its reset value, because the port's release reaches that input only through the two-flop synchroniser u_release of the same mark"

[[crossing]]
scheme = "reset"
from = ["rst_mesh_n", "rst_io_n", "rst_reg_n"]
reason = "each raw reset is asserted asynchronously and released through a reset synchroniser in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["u_mesh_mark.mark", "u_buf_mark.mark"]
reason = "each side of the crossing buffers holds the other side's reset synchroniser (u_buf_rst, u_mesh_rst) cleared until it has reset its own pointers after rst_mesh_n rose; the mark reaches only the first two flops of that synchroniser, which release it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ib_xbuf.write_gray", "u_ib_xbuf.commit_gray", "u_ob_xbuf.publish_gray", "u_ob_xbuf.read_gray"]
reason = "Gray-coded crossing buffer pointers, which change one bit per writer clock; at a mesh reset each reader stays in reset until the writer's pointer is cleared, so the jump to zero is never used"

[[crossing]]
scheme = "synchroniser"
from = ["u_tracker.lines_in_gray_count", "u_fab_tx.snoop_gray_count", "u_io_tx.count_gray", "u_io_tx.poisoned_count_gray"]
reason = "Gray-coded event counters, read by the register domain; the ECO's count of poisoned beats uses the same scheme as LINES_OUT"

[[crossing]]
scheme = "synchroniser"
from = ["mesh_idle", "u_io_rx.idle_level", "u_io_rx.request", "u_req_dec.hs_ack", "u_regs.quiesce_bit"]
reason = "quiesce, idle and reset handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fab_rx.switch_traffic_toggle", "u_req_dec.bad_request_toggle", "mesh_reset_toggle", "io_reset_toggle"]
reason = "error events sent as toggles, so that each one changes a single level; a toggle changes again only after its level has come back through its acknowledge synchroniser, so the register clock samples every change"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bad_request_seen", "u_regs.switch_traffic_seen", "u_regs.mesh_reset_seen", "u_regs.io_reset_seen"]
reason = "acknowledge levels of the error event toggles, each the toggle level last seen by the register file, held until that toggle changes again"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.mode_bit", "u_regs.switch_bit", "u_mesh_ckmux.enable_*", "u_io_ckmux.enable_*"]
reason = "the mode select, the registered switch window and the clock switch enables, which change only under quiesce; the window is a register output, so its level cannot glitch"

[[crossing]]
scheme = "qualified"
from = ["u_ob_xbuf.drop", "u_ob_xbuf.poisoned"]
reason = "a slot's drop and poison flags are written before the slot's pointer crosses to io, and io reads them only behind that synchronised pointer"

# Scan is inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and scan_en is held low in functional mode"

