import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "disconnect_pin.py")


def disconnect(case, instance, pin):
    result = subprocess.run([sys.executable, SCRIPT, case / "routed.def", case / "damaged.def", instance, pin],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_pin_leaves_its_net(case):
    status, output = disconnect(case, "u_second", "SI")
    assert status == 0
    assert "u_second/SI taken off net shift_link" in output
    damaged = (case / "damaged.def").read_text()
    assert "( u_first QN ) + USE SIGNAL" in damaged
    assert len(damaged.splitlines()) == len((case / "routed.def").read_text().splitlines())


def test_escaped_name_matches(case):
    (case / "routed.def").write_text((case / "routed.def").read_text().replace(
        "( u_first QN )", "( u_bank\\[0\\].u_macro rclk ) ( u_first QN )"))
    status, output = disconnect(case, "u_bank[0].u_macro", "rclk")
    assert status == 0
    assert "u_bank[0].u_macro/rclk taken off net shift_link" in output


def test_supply_pin_is_not_a_signal(case):
    status, output = disconnect(case, "u_second", "VDD")
    assert status != 0
    assert "u_second/VDD found on 0 nets, expected one" in output
