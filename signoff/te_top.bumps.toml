# bump sites of te_top, written by flow/te_top/floorplan.tcl
[power]
sources.VDD = [
  ["M9", 15.880, 5.080],
  ["M9", 15.880, 9.080],
  ["M9", 15.880, 13.080],
  ["M9", 59.080, 5.080],
  ["M9", 59.080, 9.080],
  ["M9", 59.080, 13.080],
  ["M9", 102.280, 5.080],
  ["M9", 102.280, 9.080],
  ["M9", 102.280, 13.080],
  ["M9", 145.480, 5.080],
  ["M9", 145.480, 9.080],
  ["M9", 145.480, 13.080],
  ["M9", 188.680, 5.080],
  ["M9", 188.680, 9.080],
  ["M9", 188.680, 13.080],
  ["M9", 231.880, 5.080],
  ["M9", 231.880, 9.080],
  ["M9", 231.880, 13.080],
  ["M9", 275.080, 5.080],
  ["M9", 275.080, 9.080],
  ["M9", 275.080, 13.080],
  ["M9", 318.280, 5.080],
  ["M9", 318.280, 9.080],
  ["M9", 318.280, 13.080],
  ["M9", 361.480, 5.080],
  ["M9", 361.480, 9.080],
  ["M9", 361.480, 13.080],
  ["M9", 404.680, 5.080],
  ["M9", 404.680, 9.080],
  ["M9", 404.680, 13.080],
  ["M9", 447.880, 5.080],
  ["M9", 447.880, 9.080],
  ["M9", 447.880, 13.080],
  ["M9", 491.080, 5.080],
  ["M9", 491.080, 9.080],
  ["M9", 491.080, 13.080],
  ["M9", 15.880, 48.280],
  ["M9", 15.880, 52.280],
  ["M9", 15.880, 56.280],
  ["M9", 59.080, 48.280],
  ["M9", 59.080, 52.280],
  ["M9", 59.080, 56.280],
  ["M9", 102.280, 48.280],
  ["M9", 102.280, 52.280],
  ["M9", 102.280, 56.280],
  ["M9", 145.480, 48.280],
  ["M9", 145.480, 52.280],
  ["M9", 145.480, 56.280],
  ["M9", 188.680, 48.280],
  ["M9", 188.680, 52.280],
  ["M9", 188.680, 56.280],
  ["M9", 231.880, 48.280],
  ["M9", 231.880, 52.280],
  ["M9", 231.880, 56.280],
  ["M9", 275.080, 48.280],
  ["M9", 275.080, 52.280],
  ["M9", 275.080, 56.280],
  ["M9", 318.280, 48.280],
  ["M9", 318.280, 52.280],
  ["M9", 318.280, 56.280],
  ["M9", 361.480, 48.280],
  ["M9", 361.480, 52.280],
  ["M9", 361.480, 56.280],
  ["M9", 404.680, 48.280],
  ["M9", 404.680, 52.280],
  ["M9", 404.680, 56.280],
  ["M9", 447.880, 48.280],
  ["M9", 447.880, 52.280],
  ["M9", 447.880, 56.280],
  ["M9", 491.080, 48.280],
  ["M9", 491.080, 52.280],
  ["M9", 491.080, 56.280],
  ["M9", 15.880, 91.480],
  ["M9", 15.880, 95.480],
  ["M9", 15.880, 99.480],
  ["M9", 59.080, 91.480],
  ["M9", 59.080, 95.480],
  ["M9", 59.080, 99.480],
  ["M9", 102.280, 91.480],
  ["M9", 102.280, 95.480],
  ["M9", 102.280, 99.480],
  ["M9", 145.480, 91.480],
  ["M9", 145.480, 95.480],
  ["M9", 145.480, 99.480],
  ["M9", 188.680, 91.480],
  ["M9", 188.680, 95.480],
  ["M9", 188.680, 99.480],
  ["M9", 231.880, 91.480],
  ["M9", 231.880, 95.480],
  ["M9", 231.880, 99.480],
  ["M9", 275.080, 91.480],
  ["M9", 275.080, 95.480],
  ["M9", 275.080, 99.480],
  ["M9", 318.280, 91.480],
  ["M9", 318.280, 95.480],
  ["M9", 318.280, 99.480],
  ["M9", 361.480, 91.480],
  ["M9", 361.480, 95.480],
  ["M9", 361.480, 99.480],
  ["M9", 404.680, 91.480],
  ["M9", 404.680, 95.480],
  ["M9", 404.680, 99.480],
  ["M9", 447.880, 91.480],
  ["M9", 447.880, 95.480],
  ["M9", 447.880, 99.480],
  ["M9", 491.080, 91.480],
  ["M9", 491.080, 95.480],
  ["M9", 491.080, 99.480],
  ["M9", 15.880, 134.680],
  ["M9", 15.880, 138.680],
  ["M9", 15.880, 142.680],
  ["M9", 59.080, 134.680],
  ["M9", 59.080, 138.680],
  ["M9", 59.080, 142.680],
  ["M9", 102.280, 134.680],
  ["M9", 102.280, 138.680],
  ["M9", 102.280, 142.680],
  ["M9", 145.480, 134.680],
  ["M9", 145.480, 138.680],
  ["M9", 145.480, 142.680],
  ["M9", 188.680, 134.680],
  ["M9", 188.680, 138.680],
  ["M9", 188.680, 142.680],
  ["M9", 231.880, 134.680],
  ["M9", 231.880, 138.680],
  ["M9", 231.880, 142.680],
  ["M9", 15.880, 177.880],
  ["M9", 15.880, 181.880],
  ["M9", 15.880, 185.880],
  ["M9", 59.080, 177.880],
  ["M9", 59.080, 181.880],
  ["M9", 59.080, 185.880],
  ["M9", 102.280, 177.880],
  ["M9", 102.280, 181.880],
  ["M9", 102.280, 185.880],
  ["M9", 145.480, 177.880],
  ["M9", 145.480, 181.880],
  ["M9", 145.480, 185.880],
  ["M9", 188.680, 177.880],
  ["M9", 188.680, 181.880],
  ["M9", 188.680, 185.880],
  ["M9", 231.880, 177.880],
  ["M9", 231.880, 181.880],
  ["M9", 231.880, 185.880],
  ["M9", 15.880, 221.080],
  ["M9", 15.880, 225.080],
  ["M9", 15.880, 229.080],
  ["M9", 59.080, 221.080],
  ["M9", 59.080, 225.080],
  ["M9", 59.080, 229.080],
  ["M9", 102.280, 221.080],
  ["M9", 102.280, 225.080],
  ["M9", 102.280, 229.080],
  ["M9", 145.480, 221.080],
  ["M9", 145.480, 225.080],
  ["M9", 145.480, 229.080],
  ["M9", 188.680, 221.080],
  ["M9", 188.680, 225.080],
  ["M9", 188.680, 229.080],
  ["M9", 231.880, 221.080],
  ["M9", 231.880, 225.080],
  ["M9", 231.880, 229.080],
  ["M9", 15.880, 264.280],
  ["M9", 15.880, 268.280],
  ["M9", 15.880, 272.280],
  ["M9", 59.080, 264.280],
  ["M9", 59.080, 268.280],
  ["M9", 59.080, 272.280],
  ["M9", 102.280, 264.280],
  ["M9", 102.280, 268.280],
  ["M9", 102.280, 272.280],
  ["M9", 145.480, 264.280],
  ["M9", 145.480, 268.280],
  ["M9", 145.480, 272.280],
  ["M9", 188.680, 264.280],
  ["M9", 188.680, 268.280],
  ["M9", 188.680, 272.280],
  ["M9", 231.880, 264.280],
  ["M9", 231.880, 268.280],
  ["M9", 231.880, 272.280],
  ["M9", 15.880, 307.480],
  ["M9", 15.880, 311.480],
  ["M9", 15.880, 315.480],
  ["M9", 59.080, 307.480],
  ["M9", 59.080, 311.480],
  ["M9", 59.080, 315.480],
  ["M9", 102.280, 307.480],
  ["M9", 102.280, 311.480],
  ["M9", 102.280, 315.480],
  ["M9", 145.480, 307.480],
  ["M9", 145.480, 311.480],
  ["M9", 145.480, 315.480],
  ["M9", 188.680, 307.480],
  ["M9", 188.680, 311.480],
  ["M9", 188.680, 315.480],
  ["M9", 231.880, 307.480],
  ["M9", 231.880, 311.480],
  ["M9", 231.880, 315.480],
  ["M9", 15.880, 350.680],
  ["M9", 15.880, 354.680],
  ["M9", 15.880, 358.680],
  ["M9", 59.080, 350.680],
  ["M9", 59.080, 354.680],
  ["M9", 59.080, 358.680],
  ["M9", 102.280, 350.680],
  ["M9", 102.280, 354.680],
  ["M9", 102.280, 358.680],
  ["M9", 145.480, 350.680],
  ["M9", 145.480, 354.680],
  ["M9", 145.480, 358.680],
  ["M9", 188.680, 350.680],
  ["M9", 188.680, 354.680],
  ["M9", 188.680, 358.680],
  ["M9", 231.880, 350.680],
  ["M9", 231.880, 354.680],
  ["M9", 231.880, 358.680],
  ["M9", 15.880, 393.880],
  ["M9", 15.880, 397.880],
  ["M9", 15.880, 401.880],
  ["M9", 59.080, 393.880],
  ["M9", 59.080, 397.880],
  ["M9", 59.080, 401.880],
  ["M9", 102.280, 393.880],
  ["M9", 102.280, 397.880],
  ["M9", 102.280, 401.880],
  ["M9", 145.480, 393.880],
  ["M9", 145.480, 397.880],
  ["M9", 145.480, 401.880],
  ["M9", 188.680, 393.880],
  ["M9", 188.680, 397.880],
  ["M9", 188.680, 401.880],
  ["M9", 231.880, 393.880],
  ["M9", 231.880, 397.880],
  ["M9", 231.880, 401.880],
]
sources.VSS = [
  ["M9", 48.280, 26.680],
  ["M9", 48.280, 30.680],
  ["M9", 48.280, 34.680],
  ["M9", 91.480, 26.680],
  ["M9", 91.480, 30.680],
  ["M9", 91.480, 34.680],
  ["M9", 134.680, 26.680],
  ["M9", 134.680, 30.680],
  ["M9", 134.680, 34.680],
  ["M9", 177.880, 26.680],
  ["M9", 177.880, 30.680],
  ["M9", 177.880, 34.680],
  ["M9", 221.080, 26.680],
  ["M9", 221.080, 30.680],
  ["M9", 221.080, 34.680],
  ["M9", 264.280, 26.680],
  ["M9", 264.280, 30.680],
  ["M9", 264.280, 34.680],
  ["M9", 307.480, 26.680],
  ["M9", 307.480, 30.680],
  ["M9", 307.480, 34.680],
  ["M9", 350.680, 26.680],
  ["M9", 350.680, 30.680],
  ["M9", 350.680, 34.680],
  ["M9", 393.880, 26.680],
  ["M9", 393.880, 30.680],
  ["M9", 393.880, 34.680],
  ["M9", 437.080, 26.680],
  ["M9", 437.080, 30.680],
  ["M9", 437.080, 34.680],
  ["M9", 480.280, 26.680],
  ["M9", 480.280, 30.680],
  ["M9", 480.280, 34.680],
  ["M9", 48.280, 69.880],
  ["M9", 48.280, 73.880],
  ["M9", 48.280, 77.880],
  ["M9", 91.480, 69.880],
  ["M9", 91.480, 73.880],
  ["M9", 91.480, 77.880],
  ["M9", 134.680, 69.880],
  ["M9", 134.680, 73.880],
  ["M9", 134.680, 77.880],
  ["M9", 177.880, 69.880],
  ["M9", 177.880, 73.880],
  ["M9", 177.880, 77.880],
  ["M9", 221.080, 69.880],
  ["M9", 221.080, 73.880],
  ["M9", 221.080, 77.880],
  ["M9", 264.280, 69.880],
  ["M9", 264.280, 73.880],
  ["M9", 264.280, 77.880],
  ["M9", 307.480, 69.880],
  ["M9", 307.480, 73.880],
  ["M9", 307.480, 77.880],
  ["M9", 350.680, 69.880],
  ["M9", 350.680, 73.880],
  ["M9", 350.680, 77.880],
  ["M9", 393.880, 69.880],
  ["M9", 393.880, 73.880],
  ["M9", 393.880, 77.880],
  ["M9", 437.080, 69.880],
  ["M9", 437.080, 73.880],
  ["M9", 437.080, 77.880],
  ["M9", 480.280, 69.880],
  ["M9", 480.280, 73.880],
  ["M9", 480.280, 77.880],
  ["M9", 48.280, 113.080],
  ["M9", 48.280, 117.080],
  ["M9", 48.280, 121.080],
  ["M9", 91.480, 113.080],
  ["M9", 91.480, 117.080],
  ["M9", 91.480, 121.080],
  ["M9", 134.680, 113.080],
  ["M9", 134.680, 117.080],
  ["M9", 134.680, 121.080],
  ["M9", 177.880, 113.080],
  ["M9", 177.880, 117.080],
  ["M9", 177.880, 121.080],
  ["M9", 221.080, 113.080],
  ["M9", 221.080, 117.080],
  ["M9", 221.080, 121.080],
  ["M9", 264.280, 113.080],
  ["M9", 264.280, 117.080],
  ["M9", 264.280, 121.080],
  ["M9", 307.480, 113.080],
  ["M9", 307.480, 117.080],
  ["M9", 307.480, 121.080],
  ["M9", 350.680, 113.080],
  ["M9", 350.680, 117.080],
  ["M9", 350.680, 121.080],
  ["M9", 393.880, 113.080],
  ["M9", 393.880, 117.080],
  ["M9", 393.880, 121.080],
  ["M9", 437.080, 113.080],
  ["M9", 437.080, 117.080],
  ["M9", 437.080, 121.080],
  ["M9", 480.280, 113.080],
  ["M9", 480.280, 117.080],
  ["M9", 480.280, 121.080],
  ["M9", 48.280, 156.280],
  ["M9", 48.280, 160.280],
  ["M9", 48.280, 164.280],
  ["M9", 91.480, 156.280],
  ["M9", 91.480, 160.280],
  ["M9", 91.480, 164.280],
  ["M9", 134.680, 156.280],
  ["M9", 134.680, 160.280],
  ["M9", 134.680, 164.280],
  ["M9", 177.880, 156.280],
  ["M9", 177.880, 160.280],
  ["M9", 177.880, 164.280],
  ["M9", 221.080, 156.280],
  ["M9", 221.080, 160.280],
  ["M9", 221.080, 164.280],
  ["M9", 48.280, 199.480],
  ["M9", 48.280, 203.480],
  ["M9", 48.280, 207.480],
  ["M9", 91.480, 199.480],
  ["M9", 91.480, 203.480],
  ["M9", 91.480, 207.480],
  ["M9", 134.680, 199.480],
  ["M9", 134.680, 203.480],
  ["M9", 134.680, 207.480],
  ["M9", 177.880, 199.480],
  ["M9", 177.880, 203.480],
  ["M9", 177.880, 207.480],
  ["M9", 221.080, 199.480],
  ["M9", 221.080, 203.480],
  ["M9", 221.080, 207.480],
  ["M9", 48.280, 242.680],
  ["M9", 48.280, 246.680],
  ["M9", 48.280, 250.680],
  ["M9", 91.480, 242.680],
  ["M9", 91.480, 246.680],
  ["M9", 91.480, 250.680],
  ["M9", 134.680, 242.680],
  ["M9", 134.680, 246.680],
  ["M9", 134.680, 250.680],
  ["M9", 177.880, 242.680],
  ["M9", 177.880, 246.680],
  ["M9", 177.880, 250.680],
  ["M9", 221.080, 242.680],
  ["M9", 221.080, 246.680],
  ["M9", 221.080, 250.680],
  ["M9", 48.280, 285.880],
  ["M9", 48.280, 289.880],
  ["M9", 48.280, 293.880],
  ["M9", 91.480, 285.880],
  ["M9", 91.480, 289.880],
  ["M9", 91.480, 293.880],
  ["M9", 134.680, 285.880],
  ["M9", 134.680, 289.880],
  ["M9", 134.680, 293.880],
  ["M9", 177.880, 285.880],
  ["M9", 177.880, 289.880],
  ["M9", 177.880, 293.880],
  ["M9", 221.080, 285.880],
  ["M9", 221.080, 289.880],
  ["M9", 221.080, 293.880],
  ["M9", 48.280, 329.080],
  ["M9", 48.280, 333.080],
  ["M9", 48.280, 337.080],
  ["M9", 91.480, 329.080],
  ["M9", 91.480, 333.080],
  ["M9", 91.480, 337.080],
  ["M9", 134.680, 329.080],
  ["M9", 134.680, 333.080],
  ["M9", 134.680, 337.080],
  ["M9", 177.880, 329.080],
  ["M9", 177.880, 333.080],
  ["M9", 177.880, 337.080],
  ["M9", 221.080, 329.080],
  ["M9", 221.080, 333.080],
  ["M9", 221.080, 337.080],
  ["M9", 48.280, 372.280],
  ["M9", 48.280, 376.280],
  ["M9", 48.280, 380.280],
  ["M9", 91.480, 372.280],
  ["M9", 91.480, 376.280],
  ["M9", 91.480, 380.280],
  ["M9", 134.680, 372.280],
  ["M9", 134.680, 376.280],
  ["M9", 134.680, 380.280],
  ["M9", 177.880, 372.280],
  ["M9", 177.880, 376.280],
  ["M9", 177.880, 380.280],
  ["M9", 221.080, 372.280],
  ["M9", 221.080, 376.280],
  ["M9", 221.080, 380.280],
]
