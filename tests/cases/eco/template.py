# The sticky flag of changed.v as a patch on base.v
BLOCK = "u_regs."
PORTS = ("y", "z")
CONSTANTS = {"scan_en": 0}
NEW_REGISTERS = {"eco_seen": "u_regs.seen"}
SYMBOLS = {"c": lambda value: value("c")}
FORMS = ("NAND2",)


def prepare(design, simulation):
    y_pin, y_old = output_buffer(design, "y")
    return {"anchors": {"y_old": y_old}, "y_pin": y_pin,
            "notes": [f"y buffer input: {y_old} ({'/'.join(y_pin)})"]}


def build(builder, context, form):
    gate = builder.patch.gate

    # seen next = seen | c
    seen_n = "eco_seen_qn"
    seen_next = gate("NAND2", A=seen_n, B=builder.net("c", False))
    gate("DFFQN", name="eco_seen", D=seen_next, QN=seen_n)

    # y = old term | seen
    y = gate("NAND2", A=builder.net("y_old", False), B=seen_n)
    builder.patch.move(*context["y_pin"], y)
