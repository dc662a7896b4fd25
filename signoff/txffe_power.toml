# written by flow/txffe/bump_sources.tcl with the top's power grid (build/txffe/power_sources.toml)
[power]
sources.VDD = [
    ["M9", 24.680, 19.000],
    ["M9", 24.680, 23.000],
    ["M9", 24.680, 27.000],
    ["M9", 24.680, 31.000],
    ["M9", 24.680, 69.000],
    ["M9", 24.680, 73.000],
    ["M9", 24.680, 77.000],
    ["M9", 24.680, 81.000],
    ["M9", 24.680, 119.000],
    ["M9", 24.680, 123.000],
    ["M9", 24.680, 127.000],
    ["M9", 24.680, 131.000],
    ["M9", 24.680, 169.000],
    ["M9", 24.680, 173.000],
    ["M9", 24.680, 177.000],
    ["M9", 24.680, 181.000],
    ["M9", 24.680, 219.000],
    ["M9", 24.680, 223.000],
    ["M9", 24.680, 227.000],
    ["M9", 24.680, 231.000],
    ["M9", 76.520, 19.000],
    ["M9", 76.520, 23.000],
    ["M9", 76.520, 27.000],
    ["M9", 76.520, 31.000],
    ["M9", 67.880, 19.000],
    ["M9", 67.880, 23.000],
    ["M9", 67.880, 27.000],
    ["M9", 67.880, 31.000],
    ["M9", 76.520, 69.000],
    ["M9", 76.520, 73.000],
    ["M9", 76.520, 77.000],
    ["M9", 76.520, 81.000],
    ["M9", 67.880, 69.000],
    ["M9", 67.880, 73.000],
    ["M9", 67.880, 77.000],
    ["M9", 67.880, 81.000],
    ["M9", 76.520, 119.000],
    ["M9", 76.520, 123.000],
    ["M9", 76.520, 127.000],
    ["M9", 76.520, 131.000],
    ["M9", 67.880, 119.000],
    ["M9", 67.880, 123.000],
    ["M9", 67.880, 127.000],
    ["M9", 67.880, 131.000],
    ["M9", 76.520, 169.000],
    ["M9", 76.520, 173.000],
    ["M9", 76.520, 177.000],
    ["M9", 76.520, 181.000],
    ["M9", 67.880, 169.000],
    ["M9", 67.880, 173.000],
    ["M9", 67.880, 177.000],
    ["M9", 67.880, 181.000],
    ["M9", 76.520, 219.000],
    ["M9", 76.520, 223.000],
    ["M9", 76.520, 227.000],
    ["M9", 76.520, 231.000],
    ["M9", 67.880, 219.000],
    ["M9", 67.880, 223.000],
    ["M9", 67.880, 227.000],
    ["M9", 67.880, 231.000],
    ["M9", 128.360, 19.000],
    ["M9", 128.360, 23.000],
    ["M9", 128.360, 27.000],
    ["M9", 128.360, 31.000],
    ["M9", 119.720, 19.000],
    ["M9", 119.720, 23.000],
    ["M9", 119.720, 27.000],
    ["M9", 119.720, 31.000],
    ["M9", 128.360, 69.000],
    ["M9", 128.360, 73.000],
    ["M9", 128.360, 77.000],
    ["M9", 128.360, 81.000],
    ["M9", 119.720, 69.000],
    ["M9", 119.720, 73.000],
    ["M9", 119.720, 77.000],
    ["M9", 119.720, 81.000],
    ["M9", 128.360, 119.000],
    ["M9", 128.360, 123.000],
    ["M9", 128.360, 127.000],
    ["M9", 128.360, 131.000],
    ["M9", 119.720, 119.000],
    ["M9", 119.720, 123.000],
    ["M9", 119.720, 127.000],
    ["M9", 119.720, 131.000],
    ["M9", 128.360, 169.000],
    ["M9", 128.360, 173.000],
    ["M9", 128.360, 177.000],
    ["M9", 128.360, 181.000],
    ["M9", 119.720, 169.000],
    ["M9", 119.720, 173.000],
    ["M9", 119.720, 177.000],
    ["M9", 119.720, 181.000],
    ["M9", 128.360, 219.000],
    ["M9", 128.360, 223.000],
    ["M9", 128.360, 227.000],
    ["M9", 128.360, 231.000],
    ["M9", 119.720, 219.000],
    ["M9", 119.720, 223.000],
    ["M9", 119.720, 227.000],
    ["M9", 119.720, 231.000],
    ["M9", 180.200, 19.000],
    ["M9", 180.200, 23.000],
    ["M9", 180.200, 27.000],
    ["M9", 180.200, 31.000],
    ["M9", 171.560, 19.000],
    ["M9", 171.560, 23.000],
    ["M9", 171.560, 27.000],
    ["M9", 171.560, 31.000],
    ["M9", 180.200, 69.000],
    ["M9", 180.200, 73.000],
    ["M9", 180.200, 77.000],
    ["M9", 180.200, 81.000],
    ["M9", 171.560, 69.000],
    ["M9", 171.560, 73.000],
    ["M9", 171.560, 77.000],
    ["M9", 171.560, 81.000],
    ["M9", 180.200, 119.000],
    ["M9", 180.200, 123.000],
    ["M9", 180.200, 127.000],
    ["M9", 180.200, 131.000],
    ["M9", 171.560, 119.000],
    ["M9", 171.560, 123.000],
    ["M9", 171.560, 127.000],
    ["M9", 171.560, 131.000],
    ["M9", 180.200, 169.000],
    ["M9", 180.200, 173.000],
    ["M9", 180.200, 177.000],
    ["M9", 180.200, 181.000],
    ["M9", 171.560, 169.000],
    ["M9", 171.560, 173.000],
    ["M9", 171.560, 177.000],
    ["M9", 171.560, 181.000],
    ["M9", 180.200, 219.000],
    ["M9", 180.200, 223.000],
    ["M9", 180.200, 227.000],
    ["M9", 180.200, 231.000],
    ["M9", 171.560, 219.000],
    ["M9", 171.560, 223.000],
    ["M9", 171.560, 227.000],
    ["M9", 171.560, 231.000],
    ["M9", 232.040, 19.000],
    ["M9", 232.040, 23.000],
    ["M9", 232.040, 27.000],
    ["M9", 232.040, 31.000],
    ["M9", 223.400, 19.000],
    ["M9", 223.400, 23.000],
    ["M9", 223.400, 27.000],
    ["M9", 223.400, 31.000],
    ["M9", 232.040, 69.000],
    ["M9", 232.040, 73.000],
    ["M9", 232.040, 77.000],
    ["M9", 232.040, 81.000],
    ["M9", 223.400, 69.000],
    ["M9", 223.400, 73.000],
    ["M9", 223.400, 77.000],
    ["M9", 223.400, 81.000],
    ["M9", 232.040, 119.000],
    ["M9", 232.040, 123.000],
    ["M9", 232.040, 127.000],
    ["M9", 232.040, 131.000],
    ["M9", 223.400, 119.000],
    ["M9", 223.400, 123.000],
    ["M9", 223.400, 127.000],
    ["M9", 223.400, 131.000],
    ["M9", 232.040, 169.000],
    ["M9", 232.040, 173.000],
    ["M9", 232.040, 177.000],
    ["M9", 232.040, 181.000],
    ["M9", 223.400, 169.000],
    ["M9", 223.400, 173.000],
    ["M9", 223.400, 177.000],
    ["M9", 223.400, 181.000],
    ["M9", 232.040, 219.000],
    ["M9", 232.040, 223.000],
    ["M9", 232.040, 227.000],
    ["M9", 232.040, 231.000],
    ["M9", 223.400, 219.000],
    ["M9", 223.400, 223.000],
    ["M9", 223.400, 227.000],
    ["M9", 223.400, 231.000],
    ["M9", 275.240, 19.000],
    ["M9", 275.240, 23.000],
    ["M9", 275.240, 27.000],
    ["M9", 275.240, 31.000],
    ["M9", 275.240, 69.000],
    ["M9", 275.240, 73.000],
    ["M9", 275.240, 77.000],
    ["M9", 275.240, 81.000],
    ["M9", 275.240, 119.000],
    ["M9", 275.240, 123.000],
    ["M9", 275.240, 127.000],
    ["M9", 275.240, 131.000],
    ["M9", 327.080, 19.000],
    ["M9", 327.080, 23.000],
    ["M9", 327.080, 27.000],
    ["M9", 327.080, 31.000],
    ["M9", 318.440, 19.000],
    ["M9", 318.440, 23.000],
    ["M9", 318.440, 27.000],
    ["M9", 318.440, 31.000],
    ["M9", 327.080, 69.000],
    ["M9", 327.080, 73.000],
    ["M9", 327.080, 77.000],
    ["M9", 327.080, 81.000],
    ["M9", 318.440, 69.000],
    ["M9", 318.440, 73.000],
    ["M9", 318.440, 77.000],
    ["M9", 318.440, 81.000],
    ["M9", 327.080, 119.000],
    ["M9", 327.080, 123.000],
    ["M9", 327.080, 127.000],
    ["M9", 327.080, 131.000],
    ["M9", 318.440, 119.000],
    ["M9", 318.440, 123.000],
    ["M9", 318.440, 127.000],
    ["M9", 318.440, 131.000],
    ["M9", 378.920, 19.000],
    ["M9", 378.920, 23.000],
    ["M9", 378.920, 27.000],
    ["M9", 378.920, 31.000],
    ["M9", 370.280, 19.000],
    ["M9", 370.280, 23.000],
    ["M9", 370.280, 27.000],
    ["M9", 370.280, 31.000],
    ["M9", 378.920, 69.000],
    ["M9", 378.920, 73.000],
    ["M9", 378.920, 77.000],
    ["M9", 378.920, 81.000],
    ["M9", 370.280, 69.000],
    ["M9", 370.280, 73.000],
    ["M9", 370.280, 77.000],
    ["M9", 370.280, 81.000],
    ["M9", 378.920, 119.000],
    ["M9", 378.920, 123.000],
    ["M9", 378.920, 127.000],
    ["M9", 378.920, 131.000],
    ["M9", 370.280, 119.000],
    ["M9", 370.280, 123.000],
    ["M9", 370.280, 127.000],
    ["M9", 370.280, 131.000],
    ["M9", 430.760, 19.000],
    ["M9", 430.760, 23.000],
    ["M9", 430.760, 27.000],
    ["M9", 430.760, 31.000],
    ["M9", 422.120, 19.000],
    ["M9", 422.120, 23.000],
    ["M9", 422.120, 27.000],
    ["M9", 422.120, 31.000],
    ["M9", 430.760, 69.000],
    ["M9", 430.760, 73.000],
    ["M9", 430.760, 77.000],
    ["M9", 430.760, 81.000],
    ["M9", 422.120, 69.000],
    ["M9", 422.120, 73.000],
    ["M9", 422.120, 77.000],
    ["M9", 422.120, 81.000],
    ["M9", 430.760, 119.000],
    ["M9", 430.760, 123.000],
    ["M9", 430.760, 127.000],
    ["M9", 430.760, 131.000],
    ["M9", 422.120, 119.000],
    ["M9", 422.120, 123.000],
    ["M9", 422.120, 127.000],
    ["M9", 422.120, 131.000],
]
sources.VSS = [
    ["M9", 54.920, 44.000],
    ["M9", 54.920, 48.000],
    ["M9", 54.920, 52.000],
    ["M9", 54.920, 56.000],
    ["M9", 46.280, 44.000],
    ["M9", 46.280, 48.000],
    ["M9", 46.280, 52.000],
    ["M9", 46.280, 56.000],
    ["M9", 54.920, 94.000],
    ["M9", 54.920, 98.000],
    ["M9", 54.920, 102.000],
    ["M9", 54.920, 106.000],
    ["M9", 46.280, 94.000],
    ["M9", 46.280, 98.000],
    ["M9", 46.280, 102.000],
    ["M9", 46.280, 106.000],
    ["M9", 54.920, 144.000],
    ["M9", 54.920, 148.000],
    ["M9", 54.920, 152.000],
    ["M9", 54.920, 156.000],
    ["M9", 46.280, 144.000],
    ["M9", 46.280, 148.000],
    ["M9", 46.280, 152.000],
    ["M9", 46.280, 156.000],
    ["M9", 54.920, 194.000],
    ["M9", 54.920, 198.000],
    ["M9", 54.920, 202.000],
    ["M9", 54.920, 206.000],
    ["M9", 46.280, 194.000],
    ["M9", 46.280, 198.000],
    ["M9", 46.280, 202.000],
    ["M9", 46.280, 206.000],
    ["M9", 54.920, 244.000],
    ["M9", 54.920, 248.000],
    ["M9", 54.920, 252.000],
    ["M9", 54.920, 256.000],
    ["M9", 46.280, 244.000],
    ["M9", 46.280, 248.000],
    ["M9", 46.280, 252.000],
    ["M9", 46.280, 256.000],
    ["M9", 106.760, 44.000],
    ["M9", 106.760, 48.000],
    ["M9", 106.760, 52.000],
    ["M9", 106.760, 56.000],
    ["M9", 98.120, 44.000],
    ["M9", 98.120, 48.000],
    ["M9", 98.120, 52.000],
    ["M9", 98.120, 56.000],
    ["M9", 106.760, 94.000],
    ["M9", 106.760, 98.000],
    ["M9", 106.760, 102.000],
    ["M9", 106.760, 106.000],
    ["M9", 98.120, 94.000],
    ["M9", 98.120, 98.000],
    ["M9", 98.120, 102.000],
    ["M9", 98.120, 106.000],
    ["M9", 106.760, 144.000],
    ["M9", 106.760, 148.000],
    ["M9", 106.760, 152.000],
    ["M9", 106.760, 156.000],
    ["M9", 98.120, 144.000],
    ["M9", 98.120, 148.000],
    ["M9", 98.120, 152.000],
    ["M9", 98.120, 156.000],
    ["M9", 106.760, 194.000],
    ["M9", 106.760, 198.000],
    ["M9", 106.760, 202.000],
    ["M9", 106.760, 206.000],
    ["M9", 98.120, 194.000],
    ["M9", 98.120, 198.000],
    ["M9", 98.120, 202.000],
    ["M9", 98.120, 206.000],
    ["M9", 106.760, 244.000],
    ["M9", 106.760, 248.000],
    ["M9", 106.760, 252.000],
    ["M9", 106.760, 256.000],
    ["M9", 98.120, 244.000],
    ["M9", 98.120, 248.000],
    ["M9", 98.120, 252.000],
    ["M9", 98.120, 256.000],
    ["M9", 149.960, 44.000],
    ["M9", 149.960, 48.000],
    ["M9", 149.960, 52.000],
    ["M9", 149.960, 56.000],
    ["M9", 149.960, 94.000],
    ["M9", 149.960, 98.000],
    ["M9", 149.960, 102.000],
    ["M9", 149.960, 106.000],
    ["M9", 149.960, 144.000],
    ["M9", 149.960, 148.000],
    ["M9", 149.960, 152.000],
    ["M9", 149.960, 156.000],
    ["M9", 149.960, 194.000],
    ["M9", 149.960, 198.000],
    ["M9", 149.960, 202.000],
    ["M9", 149.960, 206.000],
    ["M9", 149.960, 244.000],
    ["M9", 149.960, 248.000],
    ["M9", 149.960, 252.000],
    ["M9", 149.960, 256.000],
    ["M9", 201.800, 44.000],
    ["M9", 201.800, 48.000],
    ["M9", 201.800, 52.000],
    ["M9", 201.800, 56.000],
    ["M9", 193.160, 44.000],
    ["M9", 193.160, 48.000],
    ["M9", 193.160, 52.000],
    ["M9", 193.160, 56.000],
    ["M9", 201.800, 94.000],
    ["M9", 201.800, 98.000],
    ["M9", 201.800, 102.000],
    ["M9", 201.800, 106.000],
    ["M9", 193.160, 94.000],
    ["M9", 193.160, 98.000],
    ["M9", 193.160, 102.000],
    ["M9", 193.160, 106.000],
    ["M9", 201.800, 144.000],
    ["M9", 201.800, 148.000],
    ["M9", 201.800, 152.000],
    ["M9", 201.800, 156.000],
    ["M9", 193.160, 144.000],
    ["M9", 193.160, 148.000],
    ["M9", 193.160, 152.000],
    ["M9", 193.160, 156.000],
    ["M9", 201.800, 194.000],
    ["M9", 201.800, 198.000],
    ["M9", 201.800, 202.000],
    ["M9", 201.800, 206.000],
    ["M9", 193.160, 194.000],
    ["M9", 193.160, 198.000],
    ["M9", 193.160, 202.000],
    ["M9", 193.160, 206.000],
    ["M9", 201.800, 244.000],
    ["M9", 201.800, 248.000],
    ["M9", 201.800, 252.000],
    ["M9", 201.800, 256.000],
    ["M9", 193.160, 244.000],
    ["M9", 193.160, 248.000],
    ["M9", 193.160, 252.000],
    ["M9", 193.160, 256.000],
    ["M9", 253.640, 44.000],
    ["M9", 253.640, 48.000],
    ["M9", 253.640, 52.000],
    ["M9", 253.640, 56.000],
    ["M9", 245.000, 44.000],
    ["M9", 245.000, 48.000],
    ["M9", 245.000, 52.000],
    ["M9", 245.000, 56.000],
    ["M9", 253.640, 94.000],
    ["M9", 253.640, 98.000],
    ["M9", 253.640, 102.000],
    ["M9", 253.640, 106.000],
    ["M9", 245.000, 94.000],
    ["M9", 245.000, 98.000],
    ["M9", 245.000, 102.000],
    ["M9", 245.000, 106.000],
    ["M9", 253.640, 144.000],
    ["M9", 253.640, 148.000],
    ["M9", 253.640, 152.000],
    ["M9", 253.640, 156.000],
    ["M9", 245.000, 144.000],
    ["M9", 245.000, 148.000],
    ["M9", 245.000, 152.000],
    ["M9", 245.000, 156.000],
    ["M9", 253.640, 194.000],
    ["M9", 253.640, 198.000],
    ["M9", 253.640, 202.000],
    ["M9", 253.640, 206.000],
    ["M9", 245.000, 194.000],
    ["M9", 245.000, 198.000],
    ["M9", 245.000, 202.000],
    ["M9", 245.000, 206.000],
    ["M9", 253.640, 244.000],
    ["M9", 253.640, 248.000],
    ["M9", 253.640, 252.000],
    ["M9", 253.640, 256.000],
    ["M9", 245.000, 244.000],
    ["M9", 245.000, 248.000],
    ["M9", 245.000, 252.000],
    ["M9", 245.000, 256.000],
    ["M9", 305.480, 44.000],
    ["M9", 305.480, 48.000],
    ["M9", 305.480, 52.000],
    ["M9", 305.480, 56.000],
    ["M9", 296.840, 44.000],
    ["M9", 296.840, 48.000],
    ["M9", 296.840, 52.000],
    ["M9", 296.840, 56.000],
    ["M9", 305.480, 94.000],
    ["M9", 305.480, 98.000],
    ["M9", 305.480, 102.000],
    ["M9", 305.480, 106.000],
    ["M9", 296.840, 94.000],
    ["M9", 296.840, 98.000],
    ["M9", 296.840, 102.000],
    ["M9", 296.840, 106.000],
    ["M9", 357.320, 44.000],
    ["M9", 357.320, 48.000],
    ["M9", 357.320, 52.000],
    ["M9", 357.320, 56.000],
    ["M9", 348.680, 44.000],
    ["M9", 348.680, 48.000],
    ["M9", 348.680, 52.000],
    ["M9", 348.680, 56.000],
    ["M9", 357.320, 94.000],
    ["M9", 357.320, 98.000],
    ["M9", 357.320, 102.000],
    ["M9", 357.320, 106.000],
    ["M9", 348.680, 94.000],
    ["M9", 348.680, 98.000],
    ["M9", 348.680, 102.000],
    ["M9", 348.680, 106.000],
    ["M9", 400.520, 44.000],
    ["M9", 400.520, 48.000],
    ["M9", 400.520, 52.000],
    ["M9", 400.520, 56.000],
    ["M9", 400.520, 94.000],
    ["M9", 400.520, 98.000],
    ["M9", 400.520, 102.000],
    ["M9", 400.520, 106.000],
    ["M9", 452.360, 44.000],
    ["M9", 452.360, 48.000],
    ["M9", 452.360, 52.000],
    ["M9", 452.360, 56.000],
    ["M9", 443.720, 44.000],
    ["M9", 443.720, 48.000],
    ["M9", 443.720, 52.000],
    ["M9", 443.720, 56.000],
    ["M9", 452.360, 94.000],
    ["M9", 452.360, 98.000],
    ["M9", 452.360, 102.000],
    ["M9", 452.360, 106.000],
    ["M9", 443.720, 94.000],
    ["M9", 443.720, 98.000],
    ["M9", 443.720, 102.000],
    ["M9", 443.720, 106.000],
]
