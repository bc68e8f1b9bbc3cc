"""Writes the gates of the loss-of-tracking flag as a Tcl list for flow/ternion_rud/eco_tracking_flag.tcl.

Each cell is {name master {pin signal ...}}. A signal is a new net (net:NAME), a register's value
(q:REGISTER) or its complement (qn:REGISTER), or the net that drives a register's D pin (d:REGISTER),
which the script finds in the routed database. The flops' scan and clock pins are left to the script.
"""
import argparse
from pathlib import Path

LOOP = "u_tracking_loop"
REGISTERS = "u_control.u_core_registers"
RVT = "_ASAP7_75t_R"
LVT = "_ASAP7_75t_L"
PREFIX = "tracking_flag"


def register(module, name, kind="$_DFFE_PP_"):
    return f"{module}.{name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}{kind}"


def corr(bit, inverted=False):
    return ("qn:" if inverted else "q:") + register(LOOP, f"corr_phase[{bit}]")


# Synthesis merged previous_phase into older_phase, which loads the same corr_phase at the same
# commit and clears at the same packet start.
def previous(bit, inverted=False):
    return ("qn:" if inverted else "q:") + register(LOOP, f"older_phase[{bit}]")


def cells():
    listed = []

    def cell(name, master, **pins):
        listed.append((f"{PREFIX}_{name}", master, pins))

    def net(name):
        return f"net:{PREFIX}_net_{name}"

    # LOW BITS: BORROW AND EQUALITY
    # Bits 11:0 of corr_phase and previous_phase are compared in three groups of four. Each group's
    # borrow ripples through majority gates from its lowest bit, and its equality is an AND of XNORs.
    for group in range(3):
        low = 4 * group
        cell(f"borrow{low}", "AND2x2" + RVT, A=corr(low, True), B=previous(low), Y=net(f"borrow_{low + 1}"))
        for bit in range(low + 1, low + 4):
            cell(f"borrow{bit}", "MAJx2" + RVT, A=corr(bit, True), B=previous(bit), C=net(f"borrow_{bit}"),
                 Y=net(f"borrow_{bit + 1}"))
        for bit in range(low, low + 4):
            cell(f"equal{bit}", "XNOR2x1" + RVT, A=corr(bit, True), B=previous(bit, True), Y=net(f"equal_{bit}"))
        cell(f"group_equal{group}", "AND4x1" + RVT, **{pin: net(f"equal_{low + index}") for index, pin in
                                                      enumerate("ABCD")}, Y=net(f"group_equal_{group}"))

    # Borrow out of bit 11 (corr below previous) and its negation, and corr at most previous.
    def group_borrow(group):
        return net(f"borrow_{4 * group + 4}")

    cell("borrow_middle", "AO21x1" + RVT, A1=net("group_equal_1"), A2=group_borrow(0), B=group_borrow(1),
         Y=net("borrow_middle"))
    cell("equal_middle", "AND2x2" + RVT, A=net("group_equal_1"), B=net("group_equal_0"), Y=net("equal_middle"))
    cell("below_or_equal_middle", "OR2x2" + RVT, A=net("borrow_middle"), B=net("equal_middle"),
         Y=net("below_or_equal_middle"))
    cell("not_below", "AOI21x1" + RVT, A1=net("group_equal_2"), A2=net("borrow_middle"), B=group_borrow(2),
         Y=net("not_below"))
    cell("below_or_equal", "AO21x1" + RVT, A1=net("group_equal_2"), A2=net("below_or_equal_middle"),
         B=group_borrow(2), Y=net("below_or_equal"))

    # HIGH BITS: h = corr[15:12] - previous[15:12]
    # Full adders that alternate polarity: bit 12 adds corr, ~previous and a carry of 1, and gives the
    # inverted carry and sum, which bit 13 takes with the inverted operands, and so on.
    cell("high_carry12", "NOR2x1" + RVT, A=corr(12), B=previous(12, True), Y=net("carry_13"))
    cell("high_sum12", "XOR2x1" + RVT, A=corr(12), B=previous(12, True), Y=net("sum_12"))
    for bit in (13, 14, 15):
        odd = bit % 2 == 1
        pins = dict(A=corr(bit, odd), B=previous(bit, not odd), CI=net(f"carry_{bit}"), SN=net(f"sum_{bit}"))
        if bit < 15:
            pins["CON"] = net(f"carry_{bit + 1}")
        cell(f"high_adder{bit}", "FAx1" + LVT, **pins)

    # sum_12 and sum_14 are inverted, sum_13 and sum_15 true.
    cell("high_even_zero", "NAND2x1" + RVT, A=net("sum_12"), B=net("sum_14"), Y=net("high_even_zero_n"))
    cell("high_zero", "NOR3x1" + RVT, A=net("high_even_zero_n"), B=net("sum_13"), C=net("sum_15"),
         Y=net("high_zero"))
    cell("high_odd_ones", "NAND2x1" + RVT, A=net("sum_13"), B=net("sum_15"), Y=net("high_odd_ones_n"))
    cell("high_ones", "NOR3x1" + RVT, A=net("high_odd_ones_n"), B=net("sum_12"), C=net("sum_14"),
         Y=net("high_ones"))
    cell("high_one_low", "NOR3x1" + RVT, A=net("sum_12"), B=net("sum_13"), C=net("sum_15"), Y=net("high_one_low"))
    cell("high_one", "AND2x2" + RVT, A=net("high_one_low"), B=net("sum_14"), Y=net("high_one"))

    # BEYOND 22.5 DEGREES
    # The step lies in [-4096, 4096] when h is 0, when h is 15 and the low bits do not borrow, or when
    # h is 1 and they borrow or are equal.
    cell("beyond", "AOI221x1" + RVT, A1=net("not_below"), A2=net("high_ones"), B1=net("below_or_equal"),
         B2=net("high_one"), C=net("high_zero"), Y=net("beyond"))

    # STICKY BIT, SET OVER CLEAR, SYNCHRONOUS RESET
    reset_n = "qn:" + register("u_reset_tree", "branch_rst_n[8]", "$_DFF_P_")
    cell("valid", "NOR2x1" + RVT, A="qn:" + register(LOOP, "corr_valid", "$_DFF_P_"), B=reset_n, Y=net("valid"))
    cell("compared", "AND4x1" + RVT, A=net("valid"), B="qn:" + register(LOOP, "loop_hold", "$_DFF_P_"),
         C="qn:" + register(LOOP, "first_symbol"), D=net("first_delayed_n"), Y=net("compared"))
    cell("kept", "NOR3x1" + RVT, A=reset_n, B=net("events_n"), C=net("clear"), Y=net("kept"))
    cell("next", "AO21x1" + RVT, A1=net("compared"), A2=net("beyond"), B=net("kept"), Y=net("next"))

    # EVENTS ADDRESS IN THE ACCESS STATE
    # state is 2'b01 in ACCESS, and captured_address is 0x002 with the window bit low.
    address = [f"qn:{register(REGISTERS, f'captured_address[{bit}]')}" for bit in range(10)]
    cell("address_low", "AND5x1" + RVT, A=address[0], B=address[2], C=address[3], D=address[4], E=address[5],
         Y=net("address_low"))
    cell("address_high", "AND5x1" + RVT, A=address[6], B=address[7], C=address[8], D=address[9],
         E="qn:" + register(REGISTERS, "state[1]"), Y=net("address_high"))
    cell("address_one", "NOR2x1" + RVT, A="qn:" + register(REGISTERS, "state[0]"), B=address[1],
         Y=net("address_one"))
    cell("access", "NAND3x1" + RVT, A=net("address_low"), B=net("address_high"), C=net("address_one"),
         Y=net("access_n"))

    # WRITE 1 TO CLEAR
    cell("clear_write", "NOR3x1" + RVT, A=net("access_n"), B="qn:" + register(REGISTERS, "captured_write"),
         C="qn:" + register(REGISTERS, "captured_data[4]"), Y=net("clear_write"))
    cell("clear", "AND2x2" + RVT, A=net("clear_write"), B="qn:" + register(REGISTERS, "stale"), Y=net("clear"))

    # READ DATA
    acknowledge = register(REGISTERS, "acknowledge_data[4]")
    cell("read", "NOR2x1" + RVT, A=net("access_n"), B=net("events_n"), Y=net("read"))
    cell("read_merge", "OR2x2" + RVT, A="d:" + acknowledge, B=net("read"), Y=net("acknowledge_4"))

    # FLOPS
    # Each is named as synthesis names the RTL's register, and has the polarity of the kit's flops.
    listed.append((register(REGISTERS, "events[4]", "$_DFF_P_"), "SDFHx1" + RVT,
                   dict(D=net("next"), QN=net("events_n"))))
    listed.append((register(REGISTERS, "first_symbol_delayed", "$_DFF_P_"), "SDFHx1" + RVT,
                   dict(D="q:" + register(LOOP, "first_symbol"), QN=net("first_delayed_n"))))
    return listed


def tcl_word(text):
    return "{" + text + "}" if any(c in text for c in " \\$[]") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    arguments = parser.parse_args()
    lines = ["set tracking_flag_cells {"]
    for name, master, pins in cells():
        connections = " ".join(f"{pin} {tcl_word(signal)}" for pin, signal in pins.items())
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    # The flop whose D pin moves to the read merge
    lines.append(f"set tracking_flag_read_register {tcl_word(register(REGISTERS, 'acknowledge_data[4]'))}")
    lines.append(f"set tracking_flag_read_net {PREFIX}_net_acknowledge_4")
    # New flops: the register beside which each is clocked and stitched
    lines.append("set tracking_flag_flops {")
    lines.append(f"  {tcl_word(register(REGISTERS, 'events[4]', '$_DFF_P_'))} "
                 f"{tcl_word(register(REGISTERS, 'events[3]', '$_DFF_P_'))}")
    lines.append(f"  {tcl_word(register(REGISTERS, 'first_symbol_delayed', '$_DFF_P_'))} "
                 f"{tcl_word(register(LOOP, 'first_symbol'))}")
    lines.append("}")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(cells())} cells written to {arguments.output}")


if __name__ == "__main__":
    main()
