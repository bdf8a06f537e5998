#!/usr/bin/env python3
import sys
from pathlib import Path

SUPPLY = 0.7

# Sensor VDD 2.5% low, its VSS 1% high, the rest of the block within 1%
ROWS = {
    "VDD": [("u_bank1.u_data4.u_ram", 207.68, 23.328, 0.6958),
            ("u_sensor_if.valid_seen", 270.216, 56.97, 0.6992),
            ("u_sensor", 257.772, 50.696, SUPPLY * 0.975)],
    "VSS": [("u_bank1.u_data4.u_ram", 207.68, 23.328, 0.0068),
            ("u_sensor_if.valid_seen", 270.216, 56.97, 0.0011),
            ("u_sensor", 257.772, 50.696, SUPPLY * 0.01)],
}

ir = Path(sys.argv[1]) / "ir"
ir.mkdir(parents=True, exist_ok=True)
for rail, rows in ROWS.items():
    supply = SUPPLY if rail == "VDD" else 0.0
    (ir / f"{rail}.log").write_text(f"Net              : {rail}\nSupply voltage   : {supply:.2e} V\n")
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"{name},{rail},M1,{x:.4f},{y:.4f},{volts:.6f}" for name, x, y, volts in rows]
    (ir / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")
