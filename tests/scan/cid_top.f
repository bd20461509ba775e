tests/scan/scan_checker.v
tests/scan/cid_top_scan_tb.v
