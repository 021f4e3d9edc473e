# Clock gates to flop enables

from pyosys import libyosys as ys


def bit_key(bit):
    if bit.is_wire():
        return (bit.wire.name.str(), bit.offset)
    return ("const", str(bit.data))


FLOPS = ("$dff", "$adff", "$aldff", "$dffsr")


class ClockGatesToEnables(ys.Pass):
    def __init__(self):
        super().__init__("gates_to_enables", "clock the flops behind clock gate cells from the ungated clock")

    def help(self):
        ys.log("\n    gates_to_enables CELL_TYPE\n\n")
        ys.log("Clock every flop behind a cell of CELL_TYPE (ports clk, enable, test_enable, gated_clk) from\n")
        ys.log("that cell's clk and hold its value while enable and test_enable are both low, then remove the\n")
        ys.log("cells. The gate's latch is open while clk is low, so the flop sees the enable of its own cycle.\n")

    def execute(self, args, design):
        if len(args) != 2:
            ys.log_cmd_error("gates_to_enables takes one cell type\n")
        cell_type = ys.IdString("\\" + args[1])
        for module in design.selected_whole_modules_warn():
            alias = {}

            def find(key):
                while alias.get(key, key) != key:
                    key = alias[key]
                return key

            # Join the bits that plain connections make equal
            for left, right in module.connections():
                for left_bit, right_bit in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                    a = find(bit_key(left_bit))
                    b = find(bit_key(right_bit))
                    if a != b:
                        alias[a] = b

            # Index the gates by their gated clock
            gates = {}
            for cell in list(module.cells_.values()):
                if cell.type == cell_type:
                    output = cell.getPort(ys.IdString("\\gated_clk")).to_sigbit_vector()[0]
                    gates[find(bit_key(output))] = cell
            ys.log("%d clock gates of type %s in %s\n" % (len(gates), args[1], module.name.str()))

            # Build each gate's enable once
            enables = {}
            for key, gate in gates.items():
                enables[key] = module.Or(ys.IdString("$gate_enable_%d" % len(enables)),
                                         gate.getPort(ys.IdString("\\enable")),
                                         gate.getPort(ys.IdString("\\test_enable")))

            # Move each flop onto the ungated clock, through every gate in its clock path
            moved = 0
            chained = 0
            for cell in list(module.cells_.values()):
                if not cell.hasPort(ys.IdString("\\CLK")):
                    continue
                clock = cell.getPort(ys.IdString("\\CLK"))
                if find(bit_key(clock.to_sigbit_vector()[0])) in gates and cell.type.str() not in FLOPS:
                    ys.log_error("%s (%s) is clocked by a clock gate and is not a plain flop\n"
                                 % (cell.name.str(), cell.type.str()))
                enable = None
                while find(bit_key(clock.to_sigbit_vector()[0])) in gates:
                    key = find(bit_key(clock.to_sigbit_vector()[0]))
                    if enable is None:
                        enable = enables[key]
                    else:
                        chained += 1
                        enable = module.And(ys.IdString("$gate_chain_%d" % chained), enable, enables[key])
                    clock = gates[key].getPort(ys.IdString("\\clk"))
                if enable is None:
                    continue
                held = module.Mux(ys.IdString("$gate_hold_%d" % moved), cell.getPort(ys.IdString("\\Q")),
                                  cell.getPort(ys.IdString("\\D")), enable)
                cell.setPort(ys.IdString("\\D"), held)
                cell.setPort(ys.IdString("\\CLK"), clock)
                moved += 1

            for cell in list(module.cells_.values()):
                if cell.type == cell_type:
                    module.remove(cell)
            ys.log("%d flops moved onto their ungated clocks\n" % moved)


clock_gates_pass = ClockGatesToEnables()
