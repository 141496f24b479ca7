#!/usr/bin/env python3
# deliberate test bug: one read-data bit (A_DOUT) of one SRAM macro sticks while BIST runs, in the RTL or the final database
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

ENGINE = pathlib.Path("rtl/cell_engine.sv")
WRAPPER = pathlib.Path("rtl/sram_sp.sv")
DATABASE = "build/flow/results/ihp-sg13g2/zamora/fix/6_final.odb"


def replace_once(pattern, replacement, text, what, flags=0):
    result, count = re.subn(pattern, replacement, text, flags=flags)
    if count != 1:
        sys.exit(f"stuck_read_bit: {what} found {count} times, expected once")
    return result


def plant_rtl(instance, bit, value):
    # stuck copy of the wrapper
    # The bit sticks only while bist_en is high. Stuck at all times, it is caught first by the traffic that the
    # BIST run sends before BIST starts, and BIST_FAIL would never be read.
    wrapper = WRAPPER.read_text()
    module = re.search(r"^module sram_sp\b.*?^endmodule\b", wrapper, re.S | re.M)
    if not module:
        sys.exit(f"stuck_read_bit: no module sram_sp in {WRAPPER}")
    stuck = replace_once(r"^module sram_sp\b", "module sram_sp_stuck", module.group(0), "module sram_sp", re.M)
    stuck, count = re.subn(r"\.A_DOUT(\s*)\(dout\)", r".A_DOUT\1(macro_dout)", stuck)
    if count == 0:
        sys.exit("stuck_read_bit: no A_DOUT connection in sram_sp")
    stuck = replace_once(r"^(\s*)logic \[WIDTH-1:0\] dout;\n", r"\g<0>\1logic [WIDTH-1:0] macro_dout;\n",
                         stuck, "the dout declaration", re.M)
    stuck = replace_once(r"^endmodule\b",
                         "    always_comb begin\n"
                         "        dout = macro_dout;\n"
                         "        if (bist_en)\n"
                         f"            dout[{bit}] = 1'b{value};\n"
                         "    end\n\nendmodule",
                         stuck, "endmodule", re.M)
    WRAPPER.write_text(wrapper + "\n" + stuck + "\n")

    # that one instance takes the copy
    engine = ENGINE.read_text()
    engine = replace_once(rf"\bsram_sp(\s*#\s*\([^;]*?\)\s*{re.escape(instance)}\s*\()", r"sram_sp_stuck\1",
                          engine, f"sram_sp {instance}", re.S)
    ENGINE.write_text(engine)


NETLIST_SCRIPT = """
read_db {database}
set block [ord::get_db_block]

set macro NULL
foreach shape {{g_512x64 g_512x32 g_512x16}} {{
    set found [$block findInst "u_core.u_engine.{instance}.$shape.u_macro"]
    if {{$found ne "NULL"}} {{ set macro $found }}
}}
if {{$macro eq "NULL"}} {{ error "no macro under u_core.u_engine.{instance}" }}
set pin [$macro findITerm "A_DOUT\\[{bit}\\]"]
if {{$pin eq "NULL"}} {{ error "[$macro getName] has no A_DOUT\\[{bit}\\]" }}
set net [$pin getNet]
# the flow keeps read-data nets from the resizer
$net setDoNotTouch 0

# stuck gate between the macro and the loads
set enable [[$macro findITerm A_BIST_EN] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster {cell}] stuck_read_gate]
set stuck [odb::dbNet_create $block stuck_read_data]
set moved 0
foreach term [$net getITerms] {{
    if {{[$term getInst] ne $macro}} {{
        $term disconnect
        $term connect $stuck
        incr moved
    }}
}}
if {{$moved == 0}} {{ error "[$net getName] has no load" }}
[$gate findITerm {data_pin}] connect $net
[$gate findITerm {enable_pin}] connect $enable
[$gate findITerm {output_pin}] connect $stuck
puts "stuck_read_bit: $moved loads of [$net getName] now behind [[$gate getMaster] getName] on [$enable getName]"
write_db {database}
"""


def plant_netlist(instance, bit, value, database):
    # dout | bist_en, or dout & ~bist_en
    if value:
        cell, data_pin, enable_pin, output_pin = "sg13g2_or2_1", "A", "B", "X"
    else:
        cell, data_pin, enable_pin, output_pin = "sg13g2_nor2b_1", "B_N", "A", "Y"
    script = NETLIST_SCRIPT.format(database=database, instance=instance, bit=bit, cell=cell,
                                   data_pin=data_pin, enable_pin=enable_pin, output_pin=output_pin)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(f"if {{[catch {{{script}}} message]}} {{ puts \"Error: $message\"; exit 1 }}\n")
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", handle.name])
    pathlib.Path(handle.name).unlink()
    if result.returncode != 0:
        sys.exit(f"stuck_read_bit: openroad failed on {database}")


parser = argparse.ArgumentParser()
parser.add_argument("stage", choices=["rtl", "netlist"])
parser.add_argument("instance", help="sram_sp instance in cell_engine, such as u_payload_3")
parser.add_argument("--bit", type=int, default=5)
parser.add_argument("--value", type=int, choices=[0, 1], default=1)
parser.add_argument("--database", default=DATABASE)
arguments = parser.parse_args()

if arguments.stage == "rtl":
    plant_rtl(arguments.instance, arguments.bit, arguments.value)
else:
    plant_netlist(arguments.instance, arguments.bit, arguments.value, arguments.database)
