#!/usr/bin/env python3
import argparse
import json
import tomllib

from checklib import ROOT, CannotRun, need_file, run_checked

SHARE_PCT = {"pdu": 1.5, "pdu_slice": 0.5}
SRAM_MW = 3.0


def ir_figure(report_path):
    data = json.loads(need_file(report_path, "sign-off report").read_text())
    if data.get("early"):
        raise CannotRun(f"{report_path} is an early run, which has no ir check")
    check = (data.get("checks") or {}).get("ir")
    if check is None:
        raise CannotRun(f"{report_path} has no ir check (not run: {'ir' in (data.get('not_run') or [])})")
    figure = (check.get("figures") or {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if value is None:
        value = (data.get("figures") or {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise CannotRun(f"{report_path}: ir check has no ir_drop_pct figure (status {check.get('status')})")
    return float(value), check.get("status"), check.get("items") or []


def main(report):
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default=str(ROOT / "build/signoff"), help="folder of sign-off runs")
    parser.add_argument("--limits", default=str(ROOT / "signoff"), help="folder of the limits files")
    options = parser.parse_args()

    limits = tomllib.loads(need_file(f"{options.limits}/pdu.limits.toml", "limits file").read_text())
    macro_mw = (limits.get("power") or {}).get("macro_mw") or {}
    if not macro_mw:
        raise CannotRun("the top's limits set no SRAM power")
    for master, value in sorted(macro_mw.items()):
        report.item(f"SRAM power {master}: {value} mW, {SRAM_MW} mW required", ok=value == SRAM_MW)

    total = 0.0
    for name, share in SHARE_PCT.items():
        path = f"{options.reports}/{name}/report.json"
        value, status, items = ir_figure(path)
        total += value
        for item in items:
            report.item(f"{name} ir {item.get('name')}: {item.get('status')}, {item.get('text')}")
        report.item(f"{name}: static drop {value:.3f}% (sign-off ir check {status}), share {share}%",
                    ok=value <= share)
    report.item(f"both levels together: {total:.3f}% of {sum(SHARE_PCT.values())}%")


if __name__ == "__main__":
    run_checked(main, "ir split")
