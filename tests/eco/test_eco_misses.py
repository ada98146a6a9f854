#!/usr/bin/env python3

import copy
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "eco_misses.py")


def item(name, status="pass", text="ok"):
    return {"name": name, "status": status, "text": text}


# A check run on a routed database that needs one more round: a setup and a hold miss, and a pulse-width miss that
# is left to sign-off
CLEAN = {
    "verdict": "SIGNOFF PARTIAL",
    "checks": {
        "routing": {"items": [item("rules"), item("opens"), item("shorts"), item("inside")]},
        "lvs": {"items": [item("opens"), item("shorts"), item("ports"), item("wells")]},
        "parasitics": {"items": [item("SS"), item("TT"), item("FF")]},
        "slack": {"items": [
            item("setup/func/SS", "fail", "-12.5 ps at u_realign.q_reg/D"),
            item("hold/capture/FF", "fail", "-3.1 ps at u_regs.core_ack_q/D"),
            item("pulse_width/func/SS", "fail", "-1.0 ps"),
            item("setup/func/FF"),
            item("output_hold/shift/FF"),
        ]},
    },
}


def run(tmp_path, report=None, text=None):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report) if text is None else text)
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def edited(change):
    report = copy.deepcopy(CLEAN)
    change(report["checks"])
    return report


def test_clean_report_gives_the_misses(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0
    assert result.stdout.splitlines() == ["setup/func/SS: -12.5 ps at u_realign.q_reg/D",
                                          "hold/capture/FF: -3.1 ps at u_regs.core_ack_q/D"]


def test_no_miss_gives_an_empty_list(tmp_path):
    def mend(checks):
        for entry in checks["slack"]["items"]:
            entry["status"] = "pass"
    result = run(tmp_path, edited(mend))
    assert result.returncode == 0
    assert result.stdout == ""


def test_failed_routing_item_stops(tmp_path):
    def open_net(checks):
        checks["routing"]["items"][1] = item("opens", "fail", "1 of 61343 signal nets open: u_coeff_bank.staged")
    result = run(tmp_path, edited(open_net))
    assert result.returncode == 1
    assert "routing opens: fail, 1 of 61343 signal nets open: u_coeff_bank.staged" in result.stderr


def test_failed_lvs_item_stops(tmp_path):
    def short(checks):
        checks["lvs"]["items"][1] = item("shorts", "fail", "2 shorts")
    result = run(tmp_path, edited(short))
    assert result.returncode == 1
    assert "lvs shorts: fail, 2 shorts" in result.stderr


def test_failed_parasitics_item_stops(tmp_path):
    def partial(checks):
        checks["parasitics"]["items"][0] = item("SS", "fail", "3 of 61343 loaded nets have no or partial parasitics")
    result = run(tmp_path, edited(partial))
    assert result.returncode == 1
    assert "parasitics SS: fail, 3 of 61343 loaded nets" in result.stderr


def test_every_failure_is_named(tmp_path):
    def both(checks):
        checks["routing"]["items"][2] = item("shorts", "fail", "1 short")
        checks["lvs"]["items"][0] = item("opens", "fail", "1 open")
    result = run(tmp_path, edited(both))
    assert result.returncode == 1
    assert "routing shorts: fail" in result.stderr and "lvs opens: fail" in result.stderr


def test_missing_check_stops(tmp_path):
    result = run(tmp_path, edited(lambda checks: checks.pop("lvs")))
    assert result.returncode == 1
    assert "lvs: missing from the report" in result.stderr


def test_check_without_items_stops(tmp_path):
    def empty(checks):
        checks["routing"]["items"] = []
    result = run(tmp_path, edited(empty))
    assert result.returncode == 1
    assert "routing: no items" in result.stderr


def test_check_without_item_list_stops(tmp_path):
    def not_applicable(checks):
        checks["parasitics"] = {"status": "n/a", "text": "nothing to judge"}
    result = run(tmp_path, edited(not_applicable))
    assert result.returncode == 1
    assert "parasitics: no item list" in result.stderr


def test_unknown_item_status_stops(tmp_path):
    def crashed(checks):
        checks["lvs"]["items"][3] = item("wells", "error", "extraction timed out")
        checks["slack"]["items"][3] = item("setup/func/FF", "error", "session crashed")
    result = run(tmp_path, edited(crashed))
    assert result.returncode == 1
    assert "lvs wells: error" in result.stderr
    assert "slack setup/func/FF: status error" in result.stderr


def test_failed_check_status_stops(tmp_path):
    def failed(checks):
        checks["routing"]["status"] = "fail"
    result = run(tmp_path, edited(failed))
    assert result.returncode == 1
    assert "routing: the check reads fail" in result.stderr


def test_missing_slack_stops(tmp_path):
    result = run(tmp_path, edited(lambda checks: checks.pop("slack")))
    assert result.returncode == 1
    assert "slack: missing from the report" in result.stderr


def test_unparsable_json_stops(tmp_path):
    result = run(tmp_path, text='{"checks": {"routing": {"items": [')
    assert result.returncode == 1
    assert "cannot be read" in result.stderr


def test_missing_report_stops(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.json")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot be read" in result.stderr


def test_report_without_checks_stops(tmp_path):
    result = run(tmp_path, {"verdict": "SIGNOFF ERROR"})
    assert result.returncode == 1
    assert "has no checks" in result.stderr
