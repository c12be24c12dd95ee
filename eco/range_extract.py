#!/usr/bin/env python3
"""Lift the range modules out of the patched synthesis and write the netlist change for the ECO.

The change joins the released netlist only where names survive flattening: register and clock-gate pins
and ports. Every input of a range module must reach one of those, and every output either feeds the
other range module or is the only driver of a register's D input. A register whose new next state is its old one,
through the feedthrough buffers that synthesis puts between a kept module's input and output ports, is left as it is.

A kit multiplexer that the RTL instantiates as u_select, between a register's old next state (A0) and a value of the
change (A1) under an early select (S), is joined through the register's own scan multiplexer instead of in front of its D
pin: scan enable takes scan_en OR the select, scan data a multiplexer of the chain and the change's value under scan_en.
With scan_en low the register so loads the same next state, and nothing is added to the release's path into D.
"""
import argparse
import json
import re
import sys

RANGE_MODULES = ("loop_range$", "csr_range$")
SEQUENTIAL_OUTPUTS = {"Q", "Q_N", "GCLK"}
# the RTL's selects that join through a register's scan multiplexer, and the cells of that join
JOIN_MASTER = "sg13g2_mux2_1"
JOIN_SUFFIX = ".u_select"
JOIN_ENABLE = "sg13g2_or2_1"
JOIN_INVERTER = "sg13g2_inv_1"

# synthesis maps flops without scan; the released netlist has every flop's scan twin
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def register_name(cell):
    return cell.split("$")[0] if "$_" in cell else cell


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist of the synthesis that keeps the range modules")
    parser.add_argument("output", help="Tcl file for the ECO stage")
    parser.add_argument("--report", help="plain-text summary")
    parser.add_argument("--flat", help="the flat synthesis of the same RTL, whose register names the new flops take")
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    flat_registers = set()
    if args.flat:
        for line in open(args.flat):
            found = re.match(r"\s+sg13g2_\w+ \\?(\S+)\s+\($", line)
            if found and "$_" in found.group(1):
                flat_registers.add(found.group(1))
    modules = design["modules"]
    top = modules["amble_dlm"]
    errors = []

    # drivers and loads of every top-level bit
    drivers = {}
    loads = {}
    instances = {}
    for name, cell in top["cells"].items():
        if cell["type"].startswith(RANGE_MODULES):
            instances[name] = cell
            continue
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(pin) == "output":
                    drivers.setdefault(bit, []).append((name, cell["type"], pin))
                else:
                    loads.setdefault(bit, []).append((name, cell["type"], pin))
    ports = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            ports[bit] = (label, port["direction"])

    if len(instances) != int(__import__("os").environ.get("RANGE_MODULE_COUNT", "2")):
        errors.append(f"expected the two range modules, found {sorted(instances)}")

    def anchored(cell_type, pin):
        return cell_type in SCAN_TWINS or cell_type.startswith("sg13g2_slgcp") or pin in SEQUENTIAL_OUTPUTS

    # the bits that the range modules drive, and the registers that each drives
    range_outputs = {}
    for inst_name, inst in instances.items():
        module = modules[inst["type"]]
        for port_name, port in module["ports"].items():
            if port["direction"] != "output":
                continue
            for index, bit in enumerate(inst["connections"][port_name]):
                range_outputs[bit] = (inst_name, port_name, index)

    # a register that resets to 1 is a flop that holds the inverted value, with an inverter on each side, so the change
    # lifts those inverters with its own cells
    def single_output(name):
        cell = top["cells"][name]
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                return bits[0]
        return None

    rewires = []
    rewired_bit = {}
    next_of = {}
    lifted = []
    for bit, (inst_name, port_name, index) in sorted(range_outputs.items(), key=lambda item: item[1]):
        users = [load for load in loads.get(bit, [])]
        if bit in ports:
            errors.append(f"{inst_name}.{port_name}[{index}] drives port {ports[bit][0]}")
        for name, cell_type, pin in users:
            inverted = False
            if cell_type.startswith("sg13g2_inv_"):
                inverted_bit = single_output(name)
                inner = loads.get(inverted_bit, [])
                if len(inner) == 1 and inner[0][1] in SCAN_TWINS and inner[0][2] == "D":
                    inverted = True
                    lifted.append((f"{inst_name}.range_inverter_{bit}", cell_type, [("A", ("net", f"range_{bit}")), ("Y", ("net", f"range_inverted_{bit}"))]))
                    name, cell_type, pin = inner[0]
            if cell_type in SCAN_TWINS and pin == "D":
                register = register_name(name)
                rewires.append((register, "D", f"range_inverted_{bit}" if inverted else f"range_{bit}"))
                rewired_bit[bit] = (register, inverted)
                if port_name.endswith("_d"):
                    next_of[(inst_name, port_name[:-2] + "_next", index)] = (register, inverted)
            else:
                errors.append(f"{inst_name}.{port_name}[{index}] drives {name}/{pin} ({cell_type}), not a register D input")

    # bindings of the range modules' inputs
    def bind(bit, where):
        if isinstance(bit, str):
            return ("const", bit)
        if bit in range_outputs:
            return ("net", f"range_{bit}")
        # back through buffers and inverters to a register pin; an odd count of inverters is lifted as one
        source = bit
        inverted = False
        for depth in range(8):
            found = drivers.get(source, [])
            if not found:
                break
            name, cell_type, pin = found[0]
            if anchored(cell_type, pin):
                if not inverted:
                    return ("pin", register_name(name), pin)
                lifted.append((f"{where[0]}.range_inverter_{bit}", "sg13g2_inv_1",
                               [("A", ("pin", register_name(name), pin)), ("Y", ("net", f"range_in_{bit}"))]))
                return ("net", f"range_in_{bit}")
            if cell_type.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not cell_type.startswith("sg13g2_buf_"):
                break
            source = top["cells"][name]["connections"]["A"][0]
        if bit in ports and ports[bit][1] == "input":
            return ("port", ports[bit][0])
        if where in next_of:
            register, inverted = next_of[where]
            if not inverted:
                return ("next", register)
            lifted.append((f"{where[0]}.range_inverter_next_{bit}", "sg13g2_inv_1",
                           [("A", ("next", register)), ("Y", ("net", f"range_in_{bit}"))]))
            return ("net", f"range_in_{bit}")
        for name, cell_type, pin in loads.get(bit, []):
            if anchored(cell_type, pin) and pin != "SCD":
                return ("pin", register_name(name), pin)
        driven_by = drivers.get(bit, [])
        errors.append(f"{where[0]}.{where[1]}[{where[2]}] is driven by {driven_by or 'nothing'}, which no register pin or port names")
        return None

    cells = []
    joins = []
    unchanged = set()
    for inst_name, inst in sorted(instances.items()):
        module = modules[inst["type"]]
        prefix = inst_name + "."
        bindings = {}
        for port_name, port in module["ports"].items():
            for index, (inner, outer) in enumerate(zip(port["bits"], inst["connections"][port_name])):
                if port["direction"] == "input":
                    bindings[inner] = bind(outer, (inst_name, port_name, index))
                else:
                    bindings[inner] = ("net", f"range_{outer}")

        names = {}
        for net_name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")

        # names of each bit inside the module and, for an output, outside it; flat synthesis names a register after
        # the first in order of all the names of its output
        outer_names = {}
        for port_name, port in module["ports"].items():
            if port["direction"] != "output":
                continue
            for inner, outer in zip(port["bits"], inst["connections"][port_name]):
                for net_name, net in top["netnames"].items():
                    if net.get("hide_name") or outer not in net["bits"]:
                        continue
                    index = net["bits"].index(outer)
                    outer_names.setdefault(inner, []).append(net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")

        def register_names(cell_name):
            # the cell took its name from its output wire before mapping, which a register that resets to 1 has inverted since
            base, suffix = cell_name.split("$_", 1)
            found = re.match(r"(.*)\[(\d+)\]$", base)
            wire, index = (found.group(1), int(found.group(2))) if found else (base, 0)
            if wire not in module["netnames"]:
                return []
            bit = module["netnames"][wire]["bits"][index]
            local = [prefix + name for name, net in module["netnames"].items()
                     if not net.get("hide_name") and bit in net["bits"]
                     for name in [name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"]]
            return [name + "$_" + suffix for name in sorted(local + outer_names.get(bit, []))]

        # an output whose new next state is its register's old one, through buffers only (the feedthrough buffers that
        # synthesis puts between a kept module's input and output ports), leaves that register as it is: the buffers are
        # left out, and the register keeps its D net
        inner_drivers = {}
        inner_loads = {}
        for cell_name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if cell.get("port_directions", {}).get(pin) == "output":
                        inner_drivers[bit] = cell_name
                    else:
                        inner_loads.setdefault(bit, []).append(cell_name)
        feedthrough = set()
        for port_name, port in module["ports"].items():
            if port["direction"] != "output":
                continue
            for inner, outer in zip(port["bits"], inst["connections"][port_name]):
                if outer not in rewired_bit or rewired_bit[outer][1]:
                    continue
                chain = []
                source = inner
                while source in inner_drivers:
                    driver = inner_drivers[source]
                    if (not module["cells"][driver]["type"].startswith("sg13g2_buf_")
                            or inner_loads.get(source, []) != ([] if not chain else [chain[-1]])):
                        break
                    chain.append(driver)
                    source = module["cells"][driver]["connections"]["A"][0]
                if chain and source not in inner_drivers and bindings.get(source) == ("next", rewired_bit[outer][0]):
                    feedthrough.update(chain)
                    unchanged.add(rewired_bit[outer][0])

        serial = 0
        for cell_name, cell in sorted(module["cells"].items()):
            if cell_name in feedthrough:
                continue
            if cell["type"] == JOIN_MASTER and cell_name.endswith(JOIN_SUFFIX):
                # the select drives one output bit of the module, whose register is rewired above
                inner_x = cell["connections"]["X"][0]
                bit = None
                for port_name, port in module["ports"].items():
                    if port["direction"] == "output" and inner_x in port["bits"]:
                        bit = inst["connections"][port_name][port["bits"].index(inner_x)]
                if bit not in rewired_bit:
                    errors.append(f"{prefix}{cell_name} drives no register D input")
                    continue
                register, inverted = rewired_bit[bit]
                value = cell["connections"]["A1"][0]
                select = cell["connections"]["S"][0]
                def inner_binding(inner):
                    if isinstance(inner, str):
                        return ("const", inner)
                    if inner in bindings:
                        return bindings[inner]
                    return ("net", prefix + names.get(inner, f"range_net_{inner}"))
                joins.append((prefix + cell_name, register, inverted, inner_binding(value), inner_binding(select), bit))
                continue
            if cell["type"] in SCAN_TWINS:
                master = SCAN_TWINS[cell["type"]]
                name = prefix + cell_name
                if flat_registers:
                    candidates = register_names(cell_name)
                    matches = [candidate for candidate in candidates if candidate in flat_registers]
                    if not matches:
                        errors.append(f"{name}: none of {candidates} is a register of the flat synthesis")
                    else:
                        name = matches[0]
            else:
                master = cell["type"]
                serial += 1
                name = prefix + (cell_name if not cell_name.startswith("$") else f"range_cell_{serial}")
            pins = []
            for pin, bits in cell["connections"].items():
                bit = bits[0]
                if isinstance(bit, str):
                    pins.append((pin, ("const", bit)))
                elif bit in bindings:
                    if bindings[bit] is not None:
                        pins.append((pin, bindings[bit]))
                else:
                    pins.append((pin, ("net", prefix + names.get(bit, f"range_net_{bit}"))))
            cells.append((name, master, cell["type"] in SCAN_TWINS, pins))

    # each joined register keeps its D net; its scan data comes from a multiplexer of the chain (A1, at scan_en) and the
    # change's value (A0), inverted for a register that holds the inverted value, and its scan enable from scan_en OR the
    # select, one gate for each select
    joined = {register for _, register, _, _, _, _ in joins}
    rewires = [rewire for rewire in rewires if rewire[0] not in joined | unchanged]
    scan_joins = []
    enables = {}
    for name, register, inverted, value, select, bit in joins:
        base = name[: -len(JOIN_SUFFIX)]
        data = value
        if inverted:
            data = ("net", f"{base}.scan_value_n")
            cells.append((f"{base}.u_scan_invert", JOIN_INVERTER, False, [("A", value), ("Y", data)]))
        output = f"{base}.scan_data"
        cells.append((f"{base}.u_scan_select", JOIN_MASTER, False,
                      [("A0", data), ("A1", ("scan_in", register)), ("S", ("scan_enable", register)), ("X", ("net", output))]))
        rewires.append((register, "SCD", output))
        key = repr(select)
        if key not in enables:
            gate = f"{base.rsplit('.', 1)[0]}.u_scan_enable_{len(enables)}"
            enables[key] = f"{gate}.enable"
            cells.append((gate, JOIN_ENABLE, False,
                          [("A", ("scan_enable", register)), ("B", select), ("X", ("net", enables[key]))]))
        rewires.append((register, "SCE", enables[key]))
        scan_joins.append((register, f"{base}.u_scan_select"))

    # an inverter lifted for a rewired D input that the join no longer uses is left out
    used = set()
    for _, _, _, pins in cells:
        for _, binding in pins:
            if binding[0] == "net":
                used.add(binding[1])
    used.update(net for _, _, net in rewires)
    lifted = [(name, master, pins) for name, master, pins in lifted
              if any(binding[0] != "net" or binding[1] in used for pin, binding in pins if pin == "Y")]

    seen = set()
    for name, master, pins in lifted:
        if name not in seen:
            seen.add(name)
            cells.append((name, master, False, pins))

    if errors:
        for error in errors:
            print("range_extract: " + error, file=sys.stderr)
        sys.exit(1)

    # nets between the modules take the name of the output port they come from
    port_nets = {}
    for bit, (inst_name, port_name, index) in range_outputs.items():
        port_nets[f"range_{bit}"] = f"{inst_name}.{port_name}[{index}]"

    def word(binding):
        kind = binding[0]
        if kind == "net":
            return tcl_word(" ".join(["net", tcl_word(port_nets.get(binding[1], binding[1]))]))
        return tcl_word(" ".join([kind] + [tcl_word(part) for part in binding[1:]]))

    with open(args.output, "w") as out:
        out.write("# generated by eco/range_extract.py from the synthesis that keeps the range modules, do not edit\n")
        out.write("set range_cells {\n")
        for name, master, flop, pins in cells:
            pin_words = " ".join(tcl_word(f"{pin} {word(binding)}") for pin, binding in pins)
            out.write(f"  {{{tcl_word(name)} {master} {int(flop)} {{{pin_words}}}}}\n")
        out.write("}\n")
        out.write("set range_rewires {\n")
        for register, pin, bit in rewires:
            out.write(f"  {{{tcl_word(register)} {pin} {tcl_word(port_nets.get(bit, bit))}}}\n")
        out.write("}\n")
        out.write("set range_scan_joins {\n")
        for register, select in scan_joins:
            out.write(f"  {{{tcl_word(register)} {tcl_word(select)}}}\n")
        out.write("}\n")

    flops = sum(1 for cell in cells if cell[2])
    summary = [
        f"cells {len(cells)}",
        f"flops {flops}",
        f"clock gates {sum(1 for cell in cells if cell[1].startswith('sg13g2_slgcp'))}",
        f"register inputs rewired {len(rewires)}",
        f"registers joined through their scan multiplexer {len(scan_joins)}",
        f"registers left as they are, their new next state the old one {len(unchanged)}",
    ]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(summary) + "\n")
    print("range_extract: " + ", ".join(summary))


if __name__ == "__main__":
    main()
