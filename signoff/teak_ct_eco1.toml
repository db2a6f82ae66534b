# =============================================================================
# teak_ct_eco1.toml : sign-off configuration of release 1.3
# =============================================================================

include = "signoff/teak_ct.limits.toml"
patience = 4

# signoff reads the paths in design.json from the repository root, so
# make eco1-tree writes a copy of the patched tree's design.json whose
# RTL, bench, test and model paths lead into $eco1/tree.
design = "$eco1/design.json"

related_clocks = [["clk_root", "clk_half", "clk_quarter", "bf_clk"]]

# The patched tree from make eco1-tree, the released flow folder, and the
# stage folder of make eco1 with the patched netlist and the ECO layout
[vars]
eco1  = "build/eco1"
flow  = "build/flow"
stage = "build/eco1-stage"

# -----------------------------------------------------------------------------
# Physical ECO
# -----------------------------------------------------------------------------

# The patched RTL synthesised with the flow's settings, and the released
# layout with the changed cones copied in
[files]
synth = "$stage/synth/1_2_yosys.v"
odb   = "$stage/flow/6_final.odb"
gds   = "$stage/flow/6_final.gds"

# The release layout stays as it was, but for the cells below. Added gates
# are no change to the kept items, so only the new registers (new clock
# sinks) and the swept cells are listed.
#   *col_silent*           new silent flags, scan flops on the clk_gated tree
#   *g_silent.*            new silent counts and expired_last, likewise
#   the list after them    dead gates swept once their loads moved to the
#                          copies, as make eco1 lists them in eco1_swept.txt
#                          for the release database
[frozen]
start  = "$flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_credit_deadline/col_silent*", "u_credit_deadline/g_deadline*g_silent*",
          "u_config/_1420_", "u_config/_1421_", "u_config/_1423_", "u_config/_1424_", "u_config/_1429_",
          "u_config/_1430_", "u_config/_1432_", "u_config/_1433_", "u_config/_1437_", "u_config/_1438_",
          "u_config/_1439_", "u_config/_1440_", "u_config/_1445_", "u_config/_1448_", "u_config/_1451_",
          "u_config/_1453_", "u_config/_1455_", "u_config/_1456_", "u_config/_1457_", "u_config/_1458_",
          "u_config/_1459_", "u_config/_1460_", "u_config/_1481_", "u_config/_1482_", "u_config/_1484_",
          "u_config/_1485_", "u_config/_1487_", "u_config/_1488_", "u_config/_1493_", "u_config/_1494_",
          "u_config/_1495_", "u_config/_1496_", "u_config/_1497_", "u_config/_1498_", "u_config/_1499_",
          "u_config/_1500_", "u_config/_1501_", "u_config/_1502_", "u_config/_1503_", "u_config/_1504_",
          "u_config/_1505_", "u_config/_1506_", "u_config/_1507_", "u_config/_1508_", "u_config/_1509_",
          "u_config/_1510_", "u_config/_1561_", "u_config/_1562_", "u_config/_1563_", "u_config/_1564_",
          "u_config/_1565_", "u_config/_1566_", "u_config/_1567_", "u_config/_1569_", "u_config/_1570_",
          "u_config/_1572_", "u_config/_1573_", "u_config/_1574_", "u_config/_1575_", "u_config/_1593_",
          "u_config/_1594_", "u_config/_1597_", "u_config/_1598_", "u_config/_1599_", "u_config/_1600_",
          "u_config/_1601_", "u_config/_1602_", "u_config/_1603_", "u_config/_1604_", "u_config/_1605_",
          "u_config/_1606_", "u_config/_1607_", "u_config/_1608_", "u_config/_1636_", "u_config/_1637_",
          "u_config/_1638_", "u_config/_1639_", "u_config/_1641_", "u_config/_1642_", "u_config/_1643_",
          "u_config/_1644_", "u_config/_1645_", "u_config/_1647_", "u_config/_1648_", "u_config/_1649_",
          "u_config/_1650_", "u_config/_1651_", "u_config/_1652_", "u_config/_1653_", "u_config/_1654_",
          "u_config/_1655_", "u_config/_1656_", "u_config/_1657_", "u_config/_1658_", "u_config/_1659_",
          "u_config/_1670_", "u_config/_1671_", "u_config/_1673_", "u_config/_1674_", "u_config/_1675_",
          "u_config/_1676_", "u_config/_1677_", "u_config/_1678_", "u_config/_1679_", "u_config/_1680_",
          "u_config/_1681_", "u_config/_1682_", "u_config/_1683_", "u_config/_1684_", "u_config/_1685_",
          "u_config/_1686_", "u_config/_1687_", "u_config/_1688_", "u_config/_1689_", "u_config/_1690_",
          "u_config/wire13139", "u_config/wire1985", "u_credit_deadline/_1267_", "u_credit_deadline/_1271_",
          "u_credit_deadline/_1273_", "u_credit_deadline/_1274_", "u_credit_deadline/_1275_",
          "u_credit_deadline/_1276_", "u_credit_deadline/_1669_", "u_packer/_2037_"]
reason = "release 1.3 adds the silent count of section 5.4 to the release layout"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/teak_ct_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/teak_ct_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_*_bank*/u_sram/addr0*", "u_*_bank*/u_sram/addr1*", "u_*_bank*/u_sram/wmask0*",
          "u_*_bank*/u_sram/din0*", "u_*_bank*/u_sram/csb0", "u_*_bank*/u_sram/csb1",
          "u_*_bank*/u_sram/web0"]
reason = "the macro's 0.04 ns input slew limit is met by no cell of the kit"

# -----------------------------------------------------------------------------
# Crossings and inserted logic
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_clocks.u_gate_bf.u_cell*"]
reason = "asynchronous hold-off of the bf_clk gate at power-up, released while the registered enable is low"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset pin, synchronized on the free clk_root branch"

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"
to_ns    = "workload_end_ns"
