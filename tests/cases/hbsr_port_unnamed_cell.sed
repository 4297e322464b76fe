s/scan_out_driver_scan_out0\b/spare_driver0/g
