tests/scan/scan_checker.v
tests/scan/cid_slice_scan_tb.v
