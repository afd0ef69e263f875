# ============================================================================
# romblon_psf.common.toml    Sign-off settings of every release
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "FUNC_HI"
sdc  = ["constraints/FUNC_HI.sdc"]

[[mode]]
name = "FUNC_LO"
sdc  = ["constraints/FUNC_LO.sdc"]

[[mode]]
name = "SHIFT"
sdc  = ["constraints/SHIFT.sdc"]

[[mode]]
name = "CAPTURE"
sdc  = ["constraints/CAPTURE.sdc"]

# Capture: the tester drives every input and strobes every output on
# scan_clk with the 2.0 ns of the scan pins (constraints/CAPTURE.sdc). The
# specification gives no port budget for this mode, so the project's own is
# held here.
[[timing.port]]
name      = ["otn_*", "mb_*", "psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*",
             "pready", "pslverr", "irq", "scan_in*", "scan_out*"]
modes     = ["CAPTURE"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ============================================================================
# Macros and inserted logic
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ============================================================================
# Clock domain crossings
# ============================================================================

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage_q", "u_core_clock.u_hi_reset.stage_q", "u_core_clock.u_lo_reset.stage_q",
          "u_elastic_buffer.u_core_reset.stage_q", "u_elastic_buffer.u_otn_reset.stage_q"]
reason = "The core reset is asynchronous at its port (Romblon-PSF Frame Builder Slice, section 7). It is released through a reset synchronizer in the core, in each select branch of the core clock multiplexer and, as part of the buffer group reset, on both sides of the buffer."

[[crossing]]
scheme = "reset"
from   = ["rst_otn_n"]
to     = ["u_elastic_buffer.u_core_reset.stage_q", "u_elastic_buffer.u_otn_reset.stage_q"]
reason = "The ingress reset is asynchronous at its port (Romblon-PSF Frame Builder Slice, section 7). It is combined with the core reset into the buffer group reset, which is released through a reset synchronizer on the clk_otn side and on the core side of the buffer."

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_regs.u_reset.stage_q", "u_apb_regs.u_otn_reset.stage_q", "u_apb_regs.u_core_reset.stage_q"]
reason = "The APB reset is asynchronous at its port (Romblon-PSF Frame Builder Slice, section 7). It is released through a reset synchronizer in pclk and in the clk_otn and core source halves of the counter copies and pulse synchronizers."

# Buffer pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.write_pointer_gray", "u_elastic_buffer.read_pointer_gray_q"]
reason = "The buffer write and read pointers cross in Gray code from a register in their own domain, and each bit passes a two-flop synchronizer (Romblon-PSF Frame Builder Slice, section 9.5)."

# Buffer group release
[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.u_core_reset.stage_q[1]", "u_elastic_buffer.u_otn_reset.stage_q[1]"]
reason = "Each side of the buffer sends its released group reset to the other side through a two-flop synchronizer. Neither side writes or reads until both releases have passed these synchronizers (Romblon-PSF Frame Builder Slice, section 7)."

# Control levels from pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_run", "u_apb_regs.cfg_rate_sel"]
reason = "CTRL.RUN and CTRL.RATE_SEL are levels that pass two-flop synchronizers into the core. RATE_SEL also passes one in each select branch of the core clock multiplexer, where it names the clock while the core is in reset (Romblon-PSF Frame Builder Slice, sections 9.3 and 9.5)."

# Status levels into pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_control.running", "u_core_control.active_sel"]
reason = "STATUS.RUNNING and STATUS.ACTIVE_SEL are core levels that pass two-flop synchronizers into pclk (Romblon-PSF Frame Builder Slice, section 9.5)."

# Counter copy handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_tag_error_copy.request_q", "u_apb_regs.u_tag_error_copy.acknowledge_q",
          "u_apb_regs.u_overflow_copy.request_q", "u_apb_regs.u_overflow_copy.acknowledge_q",
          "u_apb_regs.u_sf_copy.request_q", "u_apb_regs.u_sf_copy.acknowledge_q"]
reason = "The request and acknowledge of the TAG_ERR_COUNT, OVF_COUNT and SF_COUNT copies are toggle levels, and each passes a two-flop synchronizer into the other domain (Romblon-PSF Frame Builder Slice, sections 4.4 and 9.5)."

# Event handshakes into pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_underflow_pulse.request_q", "u_apb_regs.u_underflow_pulse.acknowledge_q",
          "u_apb_regs.u_credit_ovf_pulse.request_q", "u_apb_regs.u_credit_ovf_pulse.acknowledge_q"]
reason = "UNDERFLOW and CREDIT_OVF are held in the core until pclk takes them. The request and acknowledge of each are toggle levels, and each passes a two-flop synchronizer into the other domain (Romblon-PSF Frame Builder Slice, section 9.5)."

# Event handshake data
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_underflow_pulse.hold_q", "u_apb_regs.u_credit_ovf_pulse.hold_q"]
to     = ["u_apb_regs.events_q"]
reason = "The held UNDERFLOW and CREDIT_OVF flags change only together with their acknowledge, and pclk reads them only when the synchronized acknowledge matches its request (Romblon-PSF Frame Builder Slice, section 9.5)."

# Core reset level into pclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage_q[1]"]
reason = "The released core reset passes a two-flop synchronizer into pclk, where it clears the record of a presetn that met the core in FUNC_LO (Romblon-PSF Frame Builder Slice, section 7)."

# Core clock multiplexer
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_control.clock_select", "u_core_clock.en_hi_q", "u_core_clock.lo_enabled"]
reason = "The core clock select and the two cross-coupled gate enables of the glitch-free multiplexer pass two-flop synchronizers on the clk_a and clk_b select branches. The clk_b enable also passes one into the core, which waits for it before it moves mb_rate_sel (Romblon-PSF Frame Builder Slice, sections 6.1 and 9.3)."

# Profile shadows
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_hi_block", "u_apb_regs.cfg_hi_blocks", "u_apb_regs.cfg_hi_pad_base",
          "u_apb_regs.cfg_hi_pad_rem", "u_apb_regs.cfg_hi_rate_id",
          "u_apb_regs.cfg_lo_block", "u_apb_regs.cfg_lo_blocks", "u_apb_regs.cfg_lo_pad_base",
          "u_apb_regs.cfg_lo_pad_rem", "u_apb_regs.cfg_lo_rate_id",
          "u_apb_regs.align_hi_q", "u_apb_regs.align_lo_q",
          "u_apb_regs.cfg_buf_start", "u_apb_regs.cfg_credit_max"]
to     = ["u_core_control.prof_k", "u_core_control.prof_m", "u_core_control.prof_pad_base",
          "u_core_control.prof_pad_rem", "u_core_control.prof_rate_id", "u_core_control.align_word",
          "u_core_control.active_buf_start_q", "u_core_control.credit_max",
          "u_core_control.pending_k_q", "u_core_control.pending_m_q", "u_core_control.pending_pad_base_q",
          "u_core_control.pending_pad_rem_q", "u_core_control.pending_rate_id_q", "u_core_control.pending_align_q",
          "u_core_control.pending_buf_start_q"]
reason = "The core takes the profile registers, ALIGN and BUF_START only when it starts and when it begins a switch, and CREDIT_MAX only in its own reset. Software changes them only outside those times (Romblon-PSF Frame Builder Slice, sections 4.3 and 9.5). The profile is picked by the synchronized RATE_SEL. The active shadows follow the registers while the core is stopped, which only the synchronized RUN or RATE_SEL ends, the pending shadows load at the synchronized switch request, and the credit limit loads while the synchronized core reset is asserted."

# Counter copy data
[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_tag_error_copy.dest_count", "u_apb_regs.u_overflow_copy.dest_count"]
to     = ["u_apb_regs.tag_error_count_q", "u_apb_regs.overflow_count_q", "u_apb_regs.events_q"]
reason = "TAG_ERR_COUNT and OVF_COUNT are held in clk_otn from one acknowledge to the next. pclk loads the copy and compares it for the TAG_ERR and OVERFLOW events only when the synchronized acknowledge matches its request (Romblon-PSF Frame Builder Slice, section 4.4)."

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_sf_copy.dest_count"]
to     = ["u_apb_regs.sf_count_q"]
reason = "SF_COUNT is held in the core from one acknowledge to the next. pclk loads the copy only when the synchronized acknowledge matches its request (Romblon-PSF Frame Builder Slice, section 4.4)."

# Lockup latches
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Where a scan chain passes from one clock root to another, a DLLx1 lockup latch on the launching flop's clock holds the shifted bit for half a scan_clk period (Romblon-PSF Frame Builder Slice, section 13.2). With scan_en held at 0 it feeds only an SI pin that the flop does not read."

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "Registers are whole 32-bit words at word-aligned addresses, so paddr[1:0] are ignored (Romblon-PSF Frame Builder Slice, section 4)."

# ============================================================================
# Power and static IR drop
# ============================================================================

# Activity of the sustained OTUC4 run of the testbench, at 1.0 GHz
[power]
mode     = "FUNC_HI"
workload = "test=workload_hi"

# Feed points where the chip's M8 straps, 25 um apart for each rail, cross
# the block's M7 straps. Written by scripts/power_sources.tcl, and written
# again whenever the grid moves.
sources.VDD = [
  ["M7", 3.006, 12.5], ["M7", 11.106, 12.5], ["M7", 19.206, 12.5], ["M7", 27.306, 12.5],
  ["M7", 35.406, 12.5], ["M7", 43.506, 12.5], ["M7", 51.606, 12.5], ["M7", 59.706, 12.5],
  ["M7", 67.806, 12.5], ["M7", 75.906, 12.5], ["M7", 84.006, 12.5], ["M7", 92.106, 12.5],
  ["M7", 100.206, 12.5], ["M7", 108.306, 12.5], ["M7", 116.406, 12.5], ["M7", 124.506, 12.5],
  ["M7", 132.606, 12.5], ["M7", 140.706, 12.5], ["M7", 148.806, 12.5], ["M7", 156.906, 12.5],
  ["M7", 165.006, 12.5], ["M7", 173.106, 12.5], ["M7", 181.206, 12.5], ["M7", 189.306, 12.5],
  ["M7", 197.406, 12.5], ["M7", 205.506, 12.5], ["M7", 3.006, 37.5], ["M7", 11.106, 37.5],
  ["M7", 19.206, 37.5], ["M7", 27.306, 37.5], ["M7", 35.406, 37.5], ["M7", 43.506, 37.5],
  ["M7", 51.606, 37.5], ["M7", 59.706, 37.5], ["M7", 67.806, 37.5], ["M7", 75.906, 37.5],
  ["M7", 84.006, 37.5], ["M7", 92.106, 37.5], ["M7", 100.206, 37.5], ["M7", 108.306, 37.5],
  ["M7", 116.406, 37.5], ["M7", 124.506, 37.5], ["M7", 132.606, 37.5], ["M7", 140.706, 37.5],
  ["M7", 148.806, 37.5], ["M7", 156.906, 37.5], ["M7", 165.006, 37.5], ["M7", 173.106, 37.5],
  ["M7", 181.206, 37.5], ["M7", 189.306, 37.5], ["M7", 197.406, 37.5], ["M7", 205.506, 37.5],
  ["M7", 3.006, 62.5], ["M7", 11.106, 62.5], ["M7", 19.206, 62.5], ["M7", 27.306, 62.5],
  ["M7", 35.406, 62.5], ["M7", 43.506, 62.5], ["M7", 51.606, 62.5], ["M7", 59.706, 62.5],
  ["M7", 67.806, 62.5], ["M7", 75.906, 62.5], ["M7", 84.006, 62.5], ["M7", 92.106, 62.5],
  ["M7", 100.206, 62.5], ["M7", 3.006, 87.5], ["M7", 11.106, 87.5], ["M7", 19.206, 87.5],
  ["M7", 27.306, 87.5], ["M7", 35.406, 87.5], ["M7", 43.506, 87.5], ["M7", 51.606, 87.5],
  ["M7", 59.706, 87.5], ["M7", 67.806, 87.5], ["M7", 75.906, 87.5], ["M7", 84.006, 87.5],
  ["M7", 92.106, 87.5], ["M7", 100.206, 87.5],
]
sources.VSS = [
  ["M7", 2.270, 25.0], ["M7", 10.370, 25.0], ["M7", 18.470, 25.0], ["M7", 26.570, 25.0],
  ["M7", 34.670, 25.0], ["M7", 42.770, 25.0], ["M7", 50.870, 25.0], ["M7", 58.970, 25.0],
  ["M7", 67.070, 25.0], ["M7", 75.170, 25.0], ["M7", 83.270, 25.0], ["M7", 91.370, 25.0],
  ["M7", 99.470, 25.0], ["M7", 107.570, 25.0], ["M7", 115.670, 25.0], ["M7", 123.770, 25.0],
  ["M7", 131.870, 25.0], ["M7", 139.970, 25.0], ["M7", 148.070, 25.0], ["M7", 156.170, 25.0],
  ["M7", 164.270, 25.0], ["M7", 172.370, 25.0], ["M7", 180.470, 25.0], ["M7", 188.570, 25.0],
  ["M7", 196.670, 25.0], ["M7", 204.770, 25.0], ["M7", 2.270, 50.0], ["M7", 10.370, 50.0],
  ["M7", 18.470, 50.0], ["M7", 26.570, 50.0], ["M7", 34.670, 50.0], ["M7", 42.770, 50.0],
  ["M7", 50.870, 50.0], ["M7", 58.970, 50.0], ["M7", 67.070, 50.0], ["M7", 75.170, 50.0],
  ["M7", 83.270, 50.0], ["M7", 91.370, 50.0], ["M7", 99.470, 50.0], ["M7", 107.570, 50.0],
  ["M7", 115.670, 50.0], ["M7", 123.770, 50.0], ["M7", 131.870, 50.0], ["M7", 139.970, 50.0],
  ["M7", 148.070, 50.0], ["M7", 156.170, 50.0], ["M7", 164.270, 50.0], ["M7", 172.370, 50.0],
  ["M7", 180.470, 50.0], ["M7", 188.570, 50.0], ["M7", 196.670, 50.0], ["M7", 204.770, 50.0],
  ["M7", 2.270, 75.0], ["M7", 10.370, 75.0], ["M7", 18.470, 75.0], ["M7", 26.570, 75.0],
  ["M7", 34.670, 75.0], ["M7", 42.770, 75.0], ["M7", 50.870, 75.0], ["M7", 58.970, 75.0],
  ["M7", 67.070, 75.0], ["M7", 75.170, 75.0], ["M7", 83.270, 75.0], ["M7", 91.370, 75.0],
  ["M7", 99.470, 75.0], ["M7", 2.270, 100.0], ["M7", 10.370, 100.0], ["M7", 18.470, 100.0],
  ["M7", 26.570, 100.0], ["M7", 34.670, 100.0], ["M7", 42.770, 100.0], ["M7", 50.870, 100.0],
  ["M7", 58.970, 100.0], ["M7", 67.070, 100.0], ["M7", 75.170, 100.0], ["M7", 83.270, 100.0],
  ["M7", 91.370, 100.0], ["M7", 99.470, 100.0],
]
