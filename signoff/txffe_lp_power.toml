# written by flow/txffe/bump_sources.tcl with the revision's top power grid (build/txffe_lp/power_sources.toml)
[power]
sources.VDD = [
    ["M9", 41.960, 9.940],
    ["M9", 41.960, 13.940],
    ["M9", 41.960, 17.940],
    ["M9", 41.960, 21.940],
    ["M9", 33.320, 9.940],
    ["M9", 33.320, 13.940],
    ["M9", 33.320, 17.940],
    ["M9", 33.320, 21.940],
    ["M9", 41.960, 59.940],
    ["M9", 41.960, 63.940],
    ["M9", 41.960, 67.940],
    ["M9", 41.960, 71.940],
    ["M9", 33.320, 59.940],
    ["M9", 33.320, 63.940],
    ["M9", 33.320, 67.940],
    ["M9", 33.320, 71.940],
    ["M9", 41.960, 109.940],
    ["M9", 41.960, 113.940],
    ["M9", 41.960, 117.940],
    ["M9", 41.960, 121.940],
    ["M9", 33.320, 109.940],
    ["M9", 33.320, 113.940],
    ["M9", 33.320, 117.940],
    ["M9", 33.320, 121.940],
    ["M9", 41.960, 159.940],
    ["M9", 41.960, 163.940],
    ["M9", 41.960, 167.940],
    ["M9", 41.960, 171.940],
    ["M9", 33.320, 159.940],
    ["M9", 33.320, 163.940],
    ["M9", 33.320, 167.940],
    ["M9", 33.320, 171.940],
    ["M9", 41.960, 209.940],
    ["M9", 41.960, 213.940],
    ["M9", 41.960, 217.940],
    ["M9", 41.960, 221.940],
    ["M9", 33.320, 209.940],
    ["M9", 33.320, 213.940],
    ["M9", 33.320, 217.940],
    ["M9", 33.320, 221.940],
    ["M9", 41.960, 259.940],
    ["M9", 41.960, 263.940],
    ["M9", 41.960, 267.940],
    ["M9", 41.960, 271.940],
    ["M9", 33.320, 259.940],
    ["M9", 33.320, 263.940],
    ["M9", 33.320, 267.940],
    ["M9", 33.320, 271.940],
    ["M9", 93.800, 9.940],
    ["M9", 93.800, 13.940],
    ["M9", 93.800, 17.940],
    ["M9", 93.800, 21.940],
    ["M9", 85.160, 9.940],
    ["M9", 85.160, 13.940],
    ["M9", 85.160, 17.940],
    ["M9", 85.160, 21.940],
    ["M9", 93.800, 59.940],
    ["M9", 93.800, 63.940],
    ["M9", 93.800, 67.940],
    ["M9", 93.800, 71.940],
    ["M9", 85.160, 59.940],
    ["M9", 85.160, 63.940],
    ["M9", 85.160, 67.940],
    ["M9", 85.160, 71.940],
    ["M9", 93.800, 109.940],
    ["M9", 93.800, 113.940],
    ["M9", 93.800, 117.940],
    ["M9", 93.800, 121.940],
    ["M9", 85.160, 109.940],
    ["M9", 85.160, 113.940],
    ["M9", 85.160, 117.940],
    ["M9", 85.160, 121.940],
    ["M9", 93.800, 159.940],
    ["M9", 93.800, 163.940],
    ["M9", 93.800, 167.940],
    ["M9", 93.800, 171.940],
    ["M9", 85.160, 159.940],
    ["M9", 85.160, 163.940],
    ["M9", 85.160, 167.940],
    ["M9", 85.160, 171.940],
    ["M9", 93.800, 209.940],
    ["M9", 93.800, 213.940],
    ["M9", 93.800, 217.940],
    ["M9", 93.800, 221.940],
    ["M9", 85.160, 209.940],
    ["M9", 85.160, 213.940],
    ["M9", 85.160, 217.940],
    ["M9", 85.160, 221.940],
    ["M9", 93.800, 259.940],
    ["M9", 93.800, 263.940],
    ["M9", 93.800, 267.940],
    ["M9", 93.800, 271.940],
    ["M9", 85.160, 259.940],
    ["M9", 85.160, 263.940],
    ["M9", 85.160, 267.940],
    ["M9", 85.160, 271.940],
    ["M9", 145.640, 9.940],
    ["M9", 145.640, 13.940],
    ["M9", 145.640, 17.940],
    ["M9", 145.640, 21.940],
    ["M9", 137.000, 9.940],
    ["M9", 137.000, 13.940],
    ["M9", 137.000, 17.940],
    ["M9", 137.000, 21.940],
    ["M9", 145.640, 59.940],
    ["M9", 145.640, 63.940],
    ["M9", 145.640, 67.940],
    ["M9", 145.640, 71.940],
    ["M9", 137.000, 59.940],
    ["M9", 137.000, 63.940],
    ["M9", 137.000, 67.940],
    ["M9", 137.000, 71.940],
    ["M9", 145.640, 109.940],
    ["M9", 145.640, 113.940],
    ["M9", 145.640, 117.940],
    ["M9", 145.640, 121.940],
    ["M9", 137.000, 109.940],
    ["M9", 137.000, 113.940],
    ["M9", 137.000, 117.940],
    ["M9", 137.000, 121.940],
    ["M9", 145.640, 159.940],
    ["M9", 145.640, 163.940],
    ["M9", 145.640, 167.940],
    ["M9", 145.640, 171.940],
    ["M9", 137.000, 159.940],
    ["M9", 137.000, 163.940],
    ["M9", 137.000, 167.940],
    ["M9", 137.000, 171.940],
    ["M9", 145.640, 209.940],
    ["M9", 145.640, 213.940],
    ["M9", 145.640, 217.940],
    ["M9", 145.640, 221.940],
    ["M9", 137.000, 209.940],
    ["M9", 137.000, 213.940],
    ["M9", 137.000, 217.940],
    ["M9", 137.000, 221.940],
    ["M9", 145.640, 259.940],
    ["M9", 145.640, 263.940],
    ["M9", 145.640, 267.940],
    ["M9", 145.640, 271.940],
    ["M9", 137.000, 259.940],
    ["M9", 137.000, 263.940],
    ["M9", 137.000, 267.940],
    ["M9", 137.000, 271.940],
    ["M9", 188.840, 9.940],
    ["M9", 188.840, 13.940],
    ["M9", 188.840, 17.940],
    ["M9", 188.840, 21.940],
    ["M9", 188.840, 59.940],
    ["M9", 188.840, 63.940],
    ["M9", 188.840, 67.940],
    ["M9", 188.840, 71.940],
    ["M9", 188.840, 109.940],
    ["M9", 188.840, 113.940],
    ["M9", 188.840, 117.940],
    ["M9", 188.840, 121.940],
    ["M9", 188.840, 159.940],
    ["M9", 188.840, 163.940],
    ["M9", 188.840, 167.940],
    ["M9", 188.840, 171.940],
    ["M9", 188.840, 209.940],
    ["M9", 188.840, 213.940],
    ["M9", 188.840, 217.940],
    ["M9", 188.840, 221.940],
    ["M9", 188.840, 259.940],
    ["M9", 188.840, 263.940],
    ["M9", 188.840, 267.940],
    ["M9", 188.840, 271.940],
    ["M9", 240.680, 9.940],
    ["M9", 240.680, 13.940],
    ["M9", 240.680, 17.940],
    ["M9", 240.680, 21.940],
    ["M9", 232.040, 9.940],
    ["M9", 232.040, 13.940],
    ["M9", 232.040, 17.940],
    ["M9", 232.040, 21.940],
    ["M9", 240.680, 59.940],
    ["M9", 240.680, 63.940],
    ["M9", 240.680, 67.940],
    ["M9", 240.680, 71.940],
    ["M9", 232.040, 59.940],
    ["M9", 232.040, 63.940],
    ["M9", 232.040, 67.940],
    ["M9", 232.040, 71.940],
    ["M9", 240.680, 109.940],
    ["M9", 240.680, 113.940],
    ["M9", 240.680, 117.940],
    ["M9", 240.680, 121.940],
    ["M9", 232.040, 109.940],
    ["M9", 232.040, 113.940],
    ["M9", 232.040, 117.940],
    ["M9", 232.040, 121.940],
    ["M9", 240.680, 159.940],
    ["M9", 240.680, 163.940],
    ["M9", 240.680, 167.940],
    ["M9", 240.680, 171.940],
    ["M9", 232.040, 159.940],
    ["M9", 232.040, 163.940],
    ["M9", 232.040, 167.940],
    ["M9", 232.040, 171.940],
    ["M9", 240.680, 209.940],
    ["M9", 240.680, 213.940],
    ["M9", 240.680, 217.940],
    ["M9", 240.680, 221.940],
    ["M9", 232.040, 209.940],
    ["M9", 232.040, 213.940],
    ["M9", 232.040, 217.940],
    ["M9", 232.040, 221.940],
    ["M9", 240.680, 259.940],
    ["M9", 240.680, 263.940],
    ["M9", 240.680, 267.940],
    ["M9", 240.680, 271.940],
    ["M9", 232.040, 259.940],
    ["M9", 232.040, 263.940],
    ["M9", 232.040, 267.940],
    ["M9", 232.040, 271.940],
    ["M9", 292.520, 9.940],
    ["M9", 292.520, 13.940],
    ["M9", 292.520, 17.940],
    ["M9", 292.520, 21.940],
    ["M9", 283.880, 9.940],
    ["M9", 283.880, 13.940],
    ["M9", 283.880, 17.940],
    ["M9", 283.880, 21.940],
    ["M9", 292.520, 59.940],
    ["M9", 292.520, 63.940],
    ["M9", 292.520, 67.940],
    ["M9", 292.520, 71.940],
    ["M9", 283.880, 59.940],
    ["M9", 283.880, 63.940],
    ["M9", 283.880, 67.940],
    ["M9", 283.880, 71.940],
    ["M9", 292.520, 109.940],
    ["M9", 292.520, 113.940],
    ["M9", 292.520, 117.940],
    ["M9", 292.520, 121.940],
    ["M9", 283.880, 109.940],
    ["M9", 283.880, 113.940],
    ["M9", 283.880, 117.940],
    ["M9", 283.880, 121.940],
    ["M9", 344.360, 9.940],
    ["M9", 344.360, 13.940],
    ["M9", 344.360, 17.940],
    ["M9", 344.360, 21.940],
    ["M9", 335.720, 9.940],
    ["M9", 335.720, 13.940],
    ["M9", 335.720, 17.940],
    ["M9", 335.720, 21.940],
    ["M9", 344.360, 59.940],
    ["M9", 344.360, 63.940],
    ["M9", 344.360, 67.940],
    ["M9", 344.360, 71.940],
    ["M9", 335.720, 59.940],
    ["M9", 335.720, 63.940],
    ["M9", 335.720, 67.940],
    ["M9", 335.720, 71.940],
    ["M9", 344.360, 109.940],
    ["M9", 344.360, 113.940],
    ["M9", 344.360, 117.940],
    ["M9", 344.360, 121.940],
    ["M9", 335.720, 109.940],
    ["M9", 335.720, 113.940],
    ["M9", 335.720, 117.940],
    ["M9", 335.720, 121.940],
    ["M9", 396.200, 9.940],
    ["M9", 396.200, 13.940],
    ["M9", 396.200, 17.940],
    ["M9", 396.200, 21.940],
    ["M9", 387.560, 9.940],
    ["M9", 387.560, 13.940],
    ["M9", 387.560, 17.940],
    ["M9", 387.560, 21.940],
    ["M9", 396.200, 59.940],
    ["M9", 396.200, 63.940],
    ["M9", 396.200, 67.940],
    ["M9", 396.200, 71.940],
    ["M9", 387.560, 59.940],
    ["M9", 387.560, 63.940],
    ["M9", 387.560, 67.940],
    ["M9", 387.560, 71.940],
    ["M9", 396.200, 109.940],
    ["M9", 396.200, 113.940],
    ["M9", 396.200, 117.940],
    ["M9", 396.200, 121.940],
    ["M9", 387.560, 109.940],
    ["M9", 387.560, 113.940],
    ["M9", 387.560, 117.940],
    ["M9", 387.560, 121.940],
    ["M9", 439.400, 9.940],
    ["M9", 439.400, 13.940],
    ["M9", 439.400, 17.940],
    ["M9", 439.400, 21.940],
    ["M9", 430.760, 9.940],
    ["M9", 430.760, 13.940],
    ["M9", 430.760, 17.940],
    ["M9", 430.760, 21.940],
    ["M9", 439.400, 59.940],
    ["M9", 439.400, 63.940],
    ["M9", 439.400, 67.940],
    ["M9", 439.400, 71.940],
    ["M9", 430.760, 59.940],
    ["M9", 430.760, 63.940],
    ["M9", 430.760, 67.940],
    ["M9", 430.760, 71.940],
    ["M9", 439.400, 109.940],
    ["M9", 439.400, 113.940],
    ["M9", 439.400, 117.940],
    ["M9", 439.400, 121.940],
    ["M9", 430.760, 109.940],
    ["M9", 430.760, 113.940],
    ["M9", 430.760, 117.940],
    ["M9", 430.760, 121.940],
]
sources.VSS = [
    ["M9", 20.360, 34.940],
    ["M9", 20.360, 38.940],
    ["M9", 20.360, 42.940],
    ["M9", 20.360, 46.940],
    ["M9", 11.720, 34.940],
    ["M9", 11.720, 38.940],
    ["M9", 11.720, 42.940],
    ["M9", 11.720, 46.940],
    ["M9", 20.360, 84.940],
    ["M9", 20.360, 88.940],
    ["M9", 20.360, 92.940],
    ["M9", 20.360, 96.940],
    ["M9", 11.720, 84.940],
    ["M9", 11.720, 88.940],
    ["M9", 11.720, 92.940],
    ["M9", 11.720, 96.940],
    ["M9", 20.360, 134.940],
    ["M9", 20.360, 138.940],
    ["M9", 20.360, 142.940],
    ["M9", 20.360, 146.940],
    ["M9", 11.720, 134.940],
    ["M9", 11.720, 138.940],
    ["M9", 11.720, 142.940],
    ["M9", 11.720, 146.940],
    ["M9", 20.360, 184.940],
    ["M9", 20.360, 188.940],
    ["M9", 20.360, 192.940],
    ["M9", 20.360, 196.940],
    ["M9", 11.720, 184.940],
    ["M9", 11.720, 188.940],
    ["M9", 11.720, 192.940],
    ["M9", 11.720, 196.940],
    ["M9", 20.360, 234.940],
    ["M9", 20.360, 238.940],
    ["M9", 20.360, 242.940],
    ["M9", 20.360, 246.940],
    ["M9", 11.720, 234.940],
    ["M9", 11.720, 238.940],
    ["M9", 11.720, 242.940],
    ["M9", 11.720, 246.940],
    ["M9", 63.560, 34.940],
    ["M9", 63.560, 38.940],
    ["M9", 63.560, 42.940],
    ["M9", 63.560, 46.940],
    ["M9", 63.560, 84.940],
    ["M9", 63.560, 88.940],
    ["M9", 63.560, 92.940],
    ["M9", 63.560, 96.940],
    ["M9", 63.560, 134.940],
    ["M9", 63.560, 138.940],
    ["M9", 63.560, 142.940],
    ["M9", 63.560, 146.940],
    ["M9", 63.560, 184.940],
    ["M9", 63.560, 188.940],
    ["M9", 63.560, 192.940],
    ["M9", 63.560, 196.940],
    ["M9", 63.560, 234.940],
    ["M9", 63.560, 238.940],
    ["M9", 63.560, 242.940],
    ["M9", 63.560, 246.940],
    ["M9", 115.400, 34.940],
    ["M9", 115.400, 38.940],
    ["M9", 115.400, 42.940],
    ["M9", 115.400, 46.940],
    ["M9", 106.760, 34.940],
    ["M9", 106.760, 38.940],
    ["M9", 106.760, 42.940],
    ["M9", 106.760, 46.940],
    ["M9", 115.400, 84.940],
    ["M9", 115.400, 88.940],
    ["M9", 115.400, 92.940],
    ["M9", 115.400, 96.940],
    ["M9", 106.760, 84.940],
    ["M9", 106.760, 88.940],
    ["M9", 106.760, 92.940],
    ["M9", 106.760, 96.940],
    ["M9", 115.400, 134.940],
    ["M9", 115.400, 138.940],
    ["M9", 115.400, 142.940],
    ["M9", 115.400, 146.940],
    ["M9", 106.760, 134.940],
    ["M9", 106.760, 138.940],
    ["M9", 106.760, 142.940],
    ["M9", 106.760, 146.940],
    ["M9", 115.400, 184.940],
    ["M9", 115.400, 188.940],
    ["M9", 115.400, 192.940],
    ["M9", 115.400, 196.940],
    ["M9", 106.760, 184.940],
    ["M9", 106.760, 188.940],
    ["M9", 106.760, 192.940],
    ["M9", 106.760, 196.940],
    ["M9", 115.400, 234.940],
    ["M9", 115.400, 238.940],
    ["M9", 115.400, 242.940],
    ["M9", 115.400, 246.940],
    ["M9", 106.760, 234.940],
    ["M9", 106.760, 238.940],
    ["M9", 106.760, 242.940],
    ["M9", 106.760, 246.940],
    ["M9", 167.240, 34.940],
    ["M9", 167.240, 38.940],
    ["M9", 167.240, 42.940],
    ["M9", 167.240, 46.940],
    ["M9", 158.600, 34.940],
    ["M9", 158.600, 38.940],
    ["M9", 158.600, 42.940],
    ["M9", 158.600, 46.940],
    ["M9", 167.240, 84.940],
    ["M9", 167.240, 88.940],
    ["M9", 167.240, 92.940],
    ["M9", 167.240, 96.940],
    ["M9", 158.600, 84.940],
    ["M9", 158.600, 88.940],
    ["M9", 158.600, 92.940],
    ["M9", 158.600, 96.940],
    ["M9", 167.240, 134.940],
    ["M9", 167.240, 138.940],
    ["M9", 167.240, 142.940],
    ["M9", 167.240, 146.940],
    ["M9", 158.600, 134.940],
    ["M9", 158.600, 138.940],
    ["M9", 158.600, 142.940],
    ["M9", 158.600, 146.940],
    ["M9", 167.240, 184.940],
    ["M9", 167.240, 188.940],
    ["M9", 167.240, 192.940],
    ["M9", 167.240, 196.940],
    ["M9", 158.600, 184.940],
    ["M9", 158.600, 188.940],
    ["M9", 158.600, 192.940],
    ["M9", 158.600, 196.940],
    ["M9", 167.240, 234.940],
    ["M9", 167.240, 238.940],
    ["M9", 167.240, 242.940],
    ["M9", 167.240, 246.940],
    ["M9", 158.600, 234.940],
    ["M9", 158.600, 238.940],
    ["M9", 158.600, 242.940],
    ["M9", 158.600, 246.940],
    ["M9", 219.080, 34.940],
    ["M9", 219.080, 38.940],
    ["M9", 219.080, 42.940],
    ["M9", 219.080, 46.940],
    ["M9", 210.440, 34.940],
    ["M9", 210.440, 38.940],
    ["M9", 210.440, 42.940],
    ["M9", 210.440, 46.940],
    ["M9", 219.080, 84.940],
    ["M9", 219.080, 88.940],
    ["M9", 219.080, 92.940],
    ["M9", 219.080, 96.940],
    ["M9", 210.440, 84.940],
    ["M9", 210.440, 88.940],
    ["M9", 210.440, 92.940],
    ["M9", 210.440, 96.940],
    ["M9", 219.080, 134.940],
    ["M9", 219.080, 138.940],
    ["M9", 219.080, 142.940],
    ["M9", 219.080, 146.940],
    ["M9", 210.440, 134.940],
    ["M9", 210.440, 138.940],
    ["M9", 210.440, 142.940],
    ["M9", 210.440, 146.940],
    ["M9", 219.080, 184.940],
    ["M9", 219.080, 188.940],
    ["M9", 219.080, 192.940],
    ["M9", 219.080, 196.940],
    ["M9", 210.440, 184.940],
    ["M9", 210.440, 188.940],
    ["M9", 210.440, 192.940],
    ["M9", 210.440, 196.940],
    ["M9", 219.080, 234.940],
    ["M9", 219.080, 238.940],
    ["M9", 219.080, 242.940],
    ["M9", 219.080, 246.940],
    ["M9", 210.440, 234.940],
    ["M9", 210.440, 238.940],
    ["M9", 210.440, 242.940],
    ["M9", 210.440, 246.940],
    ["M9", 270.920, 34.940],
    ["M9", 270.920, 38.940],
    ["M9", 270.920, 42.940],
    ["M9", 270.920, 46.940],
    ["M9", 262.280, 34.940],
    ["M9", 262.280, 38.940],
    ["M9", 262.280, 42.940],
    ["M9", 262.280, 46.940],
    ["M9", 270.920, 84.940],
    ["M9", 270.920, 88.940],
    ["M9", 270.920, 92.940],
    ["M9", 270.920, 96.940],
    ["M9", 262.280, 84.940],
    ["M9", 262.280, 88.940],
    ["M9", 262.280, 92.940],
    ["M9", 262.280, 96.940],
    ["M9", 270.920, 134.940],
    ["M9", 270.920, 138.940],
    ["M9", 270.920, 142.940],
    ["M9", 270.920, 146.940],
    ["M9", 262.280, 134.940],
    ["M9", 262.280, 138.940],
    ["M9", 262.280, 142.940],
    ["M9", 262.280, 146.940],
    ["M9", 270.920, 184.940],
    ["M9", 270.920, 188.940],
    ["M9", 270.920, 192.940],
    ["M9", 270.920, 196.940],
    ["M9", 262.280, 184.940],
    ["M9", 262.280, 188.940],
    ["M9", 262.280, 192.940],
    ["M9", 262.280, 196.940],
    ["M9", 270.920, 234.940],
    ["M9", 270.920, 238.940],
    ["M9", 270.920, 242.940],
    ["M9", 270.920, 246.940],
    ["M9", 262.280, 234.940],
    ["M9", 262.280, 238.940],
    ["M9", 262.280, 242.940],
    ["M9", 262.280, 246.940],
    ["M9", 314.120, 34.940],
    ["M9", 314.120, 38.940],
    ["M9", 314.120, 42.940],
    ["M9", 314.120, 46.940],
    ["M9", 314.120, 84.940],
    ["M9", 314.120, 88.940],
    ["M9", 314.120, 92.940],
    ["M9", 314.120, 96.940],
    ["M9", 314.120, 134.940],
    ["M9", 314.120, 138.940],
    ["M9", 314.120, 142.940],
    ["M9", 314.120, 146.940],
    ["M9", 365.960, 34.940],
    ["M9", 365.960, 38.940],
    ["M9", 365.960, 42.940],
    ["M9", 365.960, 46.940],
    ["M9", 357.320, 34.940],
    ["M9", 357.320, 38.940],
    ["M9", 357.320, 42.940],
    ["M9", 357.320, 46.940],
    ["M9", 365.960, 84.940],
    ["M9", 365.960, 88.940],
    ["M9", 365.960, 92.940],
    ["M9", 365.960, 96.940],
    ["M9", 357.320, 84.940],
    ["M9", 357.320, 88.940],
    ["M9", 357.320, 92.940],
    ["M9", 357.320, 96.940],
    ["M9", 365.960, 134.940],
    ["M9", 365.960, 138.940],
    ["M9", 365.960, 142.940],
    ["M9", 365.960, 146.940],
    ["M9", 357.320, 134.940],
    ["M9", 357.320, 138.940],
    ["M9", 357.320, 142.940],
    ["M9", 357.320, 146.940],
    ["M9", 417.800, 34.940],
    ["M9", 417.800, 38.940],
    ["M9", 417.800, 42.940],
    ["M9", 417.800, 46.940],
    ["M9", 409.160, 34.940],
    ["M9", 409.160, 38.940],
    ["M9", 409.160, 42.940],
    ["M9", 409.160, 46.940],
    ["M9", 417.800, 84.940],
    ["M9", 417.800, 88.940],
    ["M9", 417.800, 92.940],
    ["M9", 417.800, 96.940],
    ["M9", 409.160, 84.940],
    ["M9", 409.160, 88.940],
    ["M9", 409.160, 92.940],
    ["M9", 409.160, 96.940],
    ["M9", 417.800, 134.940],
    ["M9", 417.800, 138.940],
    ["M9", 417.800, 142.940],
    ["M9", 417.800, 146.940],
    ["M9", 409.160, 134.940],
    ["M9", 409.160, 138.940],
    ["M9", 409.160, 142.940],
    ["M9", 409.160, 146.940],
]
