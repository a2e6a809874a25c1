# ----------------------------------------------------------------------------
# rae_cluster.power.toml
# Bump source points, written by flow/cluster/pdn.tcl
# ----------------------------------------------------------------------------

[power]
sources.VDD = [
  ["M9", 18.080, 14.640],
  ["M9", 18.080, 19.640],
  ["M9", 18.080, 24.640],
  ["M9", 68.080, 14.640],
  ["M9", 68.080, 19.640],
  ["M9", 68.080, 24.640],
  ["M9", 118.080, 14.640],
  ["M9", 118.080, 19.640],
  ["M9", 118.080, 24.640],
  ["M9", 168.080, 14.640],
  ["M9", 168.080, 19.640],
  ["M9", 168.080, 24.640],
  ["M9", 218.080, 14.640],
  ["M9", 218.080, 19.640],
  ["M9", 218.080, 24.640],
  ["M9", 268.080, 14.640],
  ["M9", 268.080, 19.640],
  ["M9", 268.080, 24.640],
  ["M9", 318.080, 14.640],
  ["M9", 318.080, 19.640],
  ["M9", 318.080, 24.640],
  ["M9", 368.080, 14.640],
  ["M9", 368.080, 19.640],
  ["M9", 368.080, 24.640],
  ["M9", 418.080, 14.640],
  ["M9", 418.080, 19.640],
  ["M9", 418.080, 24.640],
  ["M9", 468.080, 14.640],
  ["M9", 468.080, 19.640],
  ["M9", 468.080, 24.640],
  ["M9", 518.080, 14.640],
  ["M9", 518.080, 19.640],
  ["M9", 518.080, 24.640],
  ["M9", 568.080, 14.640],
  ["M9", 568.080, 19.640],
  ["M9", 568.080, 24.640],
  ["M9", 618.080, 14.640],
  ["M9", 618.080, 19.640],
  ["M9", 618.080, 24.640],
  ["M9", 668.080, 14.640],
  ["M9", 668.080, 19.640],
  ["M9", 668.080, 24.640],
  ["M9", 718.080, 14.640],
  ["M9", 718.080, 19.640],
  ["M9", 718.080, 24.640],
  ["M9", 38.080, 39.640],
  ["M9", 38.080, 44.640],
  ["M9", 38.080, 49.640],
  ["M9", 48.080, 39.640],
  ["M9", 48.080, 44.640],
  ["M9", 48.080, 49.640],
  ["M9", 88.080, 39.640],
  ["M9", 88.080, 44.640],
  ["M9", 88.080, 49.640],
  ["M9", 98.080, 39.640],
  ["M9", 98.080, 44.640],
  ["M9", 98.080, 49.640],
  ["M9", 138.080, 39.640],
  ["M9", 138.080, 44.640],
  ["M9", 138.080, 49.640],
  ["M9", 148.080, 39.640],
  ["M9", 148.080, 44.640],
  ["M9", 148.080, 49.640],
  ["M9", 188.080, 39.640],
  ["M9", 188.080, 44.640],
  ["M9", 188.080, 49.640],
  ["M9", 198.080, 39.640],
  ["M9", 198.080, 44.640],
  ["M9", 198.080, 49.640],
  ["M9", 238.080, 39.640],
  ["M9", 238.080, 44.640],
  ["M9", 238.080, 49.640],
  ["M9", 248.080, 39.640],
  ["M9", 248.080, 44.640],
  ["M9", 248.080, 49.640],
  ["M9", 288.080, 39.640],
  ["M9", 288.080, 44.640],
  ["M9", 288.080, 49.640],
  ["M9", 298.080, 39.640],
  ["M9", 298.080, 44.640],
  ["M9", 298.080, 49.640],
  ["M9", 338.080, 39.640],
  ["M9", 338.080, 44.640],
  ["M9", 338.080, 49.640],
  ["M9", 348.080, 39.640],
  ["M9", 348.080, 44.640],
  ["M9", 348.080, 49.640],
  ["M9", 388.080, 39.640],
  ["M9", 388.080, 44.640],
  ["M9", 388.080, 49.640],
  ["M9", 398.080, 39.640],
  ["M9", 398.080, 44.640],
  ["M9", 398.080, 49.640],
  ["M9", 438.080, 39.640],
  ["M9", 438.080, 44.640],
  ["M9", 438.080, 49.640],
  ["M9", 448.080, 39.640],
  ["M9", 448.080, 44.640],
  ["M9", 448.080, 49.640],
  ["M9", 488.080, 39.640],
  ["M9", 488.080, 44.640],
  ["M9", 488.080, 49.640],
  ["M9", 498.080, 39.640],
  ["M9", 498.080, 44.640],
  ["M9", 498.080, 49.640],
  ["M9", 538.080, 39.640],
  ["M9", 538.080, 44.640],
  ["M9", 538.080, 49.640],
  ["M9", 548.080, 39.640],
  ["M9", 548.080, 44.640],
  ["M9", 548.080, 49.640],
  ["M9", 588.080, 39.640],
  ["M9", 588.080, 44.640],
  ["M9", 588.080, 49.640],
  ["M9", 598.080, 39.640],
  ["M9", 598.080, 44.640],
  ["M9", 598.080, 49.640],
  ["M9", 638.080, 39.640],
  ["M9", 638.080, 44.640],
  ["M9", 638.080, 49.640],
  ["M9", 648.080, 39.640],
  ["M9", 648.080, 44.640],
  ["M9", 648.080, 49.640],
  ["M9", 688.080, 39.640],
  ["M9", 688.080, 44.640],
  ["M9", 688.080, 49.640],
  ["M9", 698.080, 39.640],
  ["M9", 698.080, 44.640],
  ["M9", 698.080, 49.640],
  ["M9", 738.080, 39.640],
  ["M9", 738.080, 44.640],
  ["M9", 738.080, 49.640],
  ["M9", 748.080, 39.640],
  ["M9", 748.080, 44.640],
  ["M9", 748.080, 49.640],
  ["M9", 18.080, 64.640],
  ["M9", 18.080, 69.640],
  ["M9", 18.080, 74.640],
  ["M9", 68.080, 64.640],
  ["M9", 68.080, 69.640],
  ["M9", 68.080, 74.640],
  ["M9", 118.080, 64.640],
  ["M9", 118.080, 69.640],
  ["M9", 118.080, 74.640],
  ["M9", 168.080, 64.640],
  ["M9", 168.080, 69.640],
  ["M9", 168.080, 74.640],
  ["M9", 218.080, 64.640],
  ["M9", 218.080, 69.640],
  ["M9", 218.080, 74.640],
  ["M9", 268.080, 64.640],
  ["M9", 268.080, 69.640],
  ["M9", 268.080, 74.640],
  ["M9", 318.080, 64.640],
  ["M9", 318.080, 69.640],
  ["M9", 318.080, 74.640],
  ["M9", 368.080, 64.640],
  ["M9", 368.080, 69.640],
  ["M9", 368.080, 74.640],
  ["M9", 418.080, 64.640],
  ["M9", 418.080, 69.640],
  ["M9", 418.080, 74.640],
  ["M9", 468.080, 64.640],
  ["M9", 468.080, 69.640],
  ["M9", 468.080, 74.640],
  ["M9", 518.080, 64.640],
  ["M9", 518.080, 69.640],
  ["M9", 518.080, 74.640],
  ["M9", 568.080, 64.640],
  ["M9", 568.080, 69.640],
  ["M9", 568.080, 74.640],
  ["M9", 618.080, 64.640],
  ["M9", 618.080, 69.640],
  ["M9", 618.080, 74.640],
  ["M9", 668.080, 64.640],
  ["M9", 668.080, 69.640],
  ["M9", 668.080, 74.640],
  ["M9", 718.080, 64.640],
  ["M9", 718.080, 69.640],
  ["M9", 718.080, 74.640],
  ["M9", 38.080, 89.640],
  ["M9", 38.080, 94.640],
  ["M9", 38.080, 99.640],
  ["M9", 48.080, 89.640],
  ["M9", 48.080, 94.640],
  ["M9", 48.080, 99.640],
  ["M9", 88.080, 89.640],
  ["M9", 88.080, 94.640],
  ["M9", 88.080, 99.640],
  ["M9", 98.080, 89.640],
  ["M9", 98.080, 94.640],
  ["M9", 98.080, 99.640],
  ["M9", 138.080, 89.640],
  ["M9", 138.080, 94.640],
  ["M9", 138.080, 99.640],
  ["M9", 148.080, 89.640],
  ["M9", 148.080, 94.640],
  ["M9", 148.080, 99.640],
  ["M9", 188.080, 89.640],
  ["M9", 188.080, 94.640],
  ["M9", 188.080, 99.640],
  ["M9", 198.080, 89.640],
  ["M9", 198.080, 94.640],
  ["M9", 198.080, 99.640],
  ["M9", 238.080, 89.640],
  ["M9", 238.080, 94.640],
  ["M9", 238.080, 99.640],
  ["M9", 248.080, 89.640],
  ["M9", 248.080, 94.640],
  ["M9", 248.080, 99.640],
  ["M9", 288.080, 89.640],
  ["M9", 288.080, 94.640],
  ["M9", 288.080, 99.640],
  ["M9", 298.080, 89.640],
  ["M9", 298.080, 94.640],
  ["M9", 298.080, 99.640],
  ["M9", 338.080, 89.640],
  ["M9", 338.080, 94.640],
  ["M9", 338.080, 99.640],
  ["M9", 348.080, 89.640],
  ["M9", 348.080, 94.640],
  ["M9", 348.080, 99.640],
  ["M9", 388.080, 89.640],
  ["M9", 388.080, 94.640],
  ["M9", 388.080, 99.640],
  ["M9", 398.080, 89.640],
  ["M9", 398.080, 94.640],
  ["M9", 398.080, 99.640],
  ["M9", 438.080, 89.640],
  ["M9", 438.080, 94.640],
  ["M9", 438.080, 99.640],
  ["M9", 448.080, 89.640],
  ["M9", 448.080, 94.640],
  ["M9", 448.080, 99.640],
  ["M9", 488.080, 89.640],
  ["M9", 488.080, 94.640],
  ["M9", 488.080, 99.640],
  ["M9", 498.080, 89.640],
  ["M9", 498.080, 94.640],
  ["M9", 498.080, 99.640],
  ["M9", 538.080, 89.640],
  ["M9", 538.080, 94.640],
  ["M9", 538.080, 99.640],
  ["M9", 548.080, 89.640],
  ["M9", 548.080, 94.640],
  ["M9", 548.080, 99.640],
  ["M9", 588.080, 89.640],
  ["M9", 588.080, 94.640],
  ["M9", 588.080, 99.640],
  ["M9", 598.080, 89.640],
  ["M9", 598.080, 94.640],
  ["M9", 598.080, 99.640],
  ["M9", 638.080, 89.640],
  ["M9", 638.080, 94.640],
  ["M9", 638.080, 99.640],
  ["M9", 648.080, 89.640],
  ["M9", 648.080, 94.640],
  ["M9", 648.080, 99.640],
  ["M9", 688.080, 89.640],
  ["M9", 688.080, 94.640],
  ["M9", 688.080, 99.640],
  ["M9", 698.080, 89.640],
  ["M9", 698.080, 94.640],
  ["M9", 698.080, 99.640],
  ["M9", 738.080, 89.640],
  ["M9", 738.080, 94.640],
  ["M9", 738.080, 99.640],
  ["M9", 748.080, 89.640],
  ["M9", 748.080, 94.640],
  ["M9", 748.080, 99.640],
  ["M9", 18.080, 114.640],
  ["M9", 18.080, 119.640],
  ["M9", 18.080, 124.640],
  ["M9", 68.080, 114.640],
  ["M9", 68.080, 119.640],
  ["M9", 68.080, 124.640],
  ["M9", 118.080, 114.640],
  ["M9", 118.080, 119.640],
  ["M9", 118.080, 124.640],
  ["M9", 168.080, 114.640],
  ["M9", 168.080, 119.640],
  ["M9", 168.080, 124.640],
  ["M9", 218.080, 114.640],
  ["M9", 218.080, 119.640],
  ["M9", 218.080, 124.640],
  ["M9", 268.080, 114.640],
  ["M9", 268.080, 119.640],
  ["M9", 268.080, 124.640],
  ["M9", 318.080, 114.640],
  ["M9", 318.080, 119.640],
  ["M9", 318.080, 124.640],
  ["M9", 368.080, 114.640],
  ["M9", 368.080, 119.640],
  ["M9", 368.080, 124.640],
  ["M9", 418.080, 114.640],
  ["M9", 418.080, 119.640],
  ["M9", 418.080, 124.640],
  ["M9", 468.080, 114.640],
  ["M9", 468.080, 119.640],
  ["M9", 468.080, 124.640],
  ["M9", 518.080, 114.640],
  ["M9", 518.080, 119.640],
  ["M9", 518.080, 124.640],
  ["M9", 568.080, 114.640],
  ["M9", 568.080, 119.640],
  ["M9", 568.080, 124.640],
  ["M9", 618.080, 114.640],
  ["M9", 618.080, 119.640],
  ["M9", 618.080, 124.640],
  ["M9", 668.080, 114.640],
  ["M9", 668.080, 119.640],
  ["M9", 668.080, 124.640],
  ["M9", 718.080, 114.640],
  ["M9", 718.080, 119.640],
  ["M9", 718.080, 124.640],
  ["M9", 38.080, 139.640],
  ["M9", 38.080, 144.640],
  ["M9", 38.080, 149.640],
  ["M9", 48.080, 139.640],
  ["M9", 48.080, 144.640],
  ["M9", 48.080, 149.640],
  ["M9", 88.080, 139.640],
  ["M9", 88.080, 144.640],
  ["M9", 88.080, 149.640],
  ["M9", 98.080, 139.640],
  ["M9", 98.080, 144.640],
  ["M9", 98.080, 149.640],
  ["M9", 138.080, 139.640],
  ["M9", 138.080, 144.640],
  ["M9", 138.080, 149.640],
  ["M9", 148.080, 139.640],
  ["M9", 148.080, 144.640],
  ["M9", 148.080, 149.640],
  ["M9", 188.080, 139.640],
  ["M9", 188.080, 144.640],
  ["M9", 188.080, 149.640],
  ["M9", 198.080, 139.640],
  ["M9", 198.080, 144.640],
  ["M9", 198.080, 149.640],
  ["M9", 238.080, 139.640],
  ["M9", 238.080, 144.640],
  ["M9", 238.080, 149.640],
  ["M9", 248.080, 139.640],
  ["M9", 248.080, 144.640],
  ["M9", 248.080, 149.640],
  ["M9", 288.080, 139.640],
  ["M9", 288.080, 144.640],
  ["M9", 288.080, 149.640],
  ["M9", 298.080, 139.640],
  ["M9", 298.080, 144.640],
  ["M9", 298.080, 149.640],
  ["M9", 338.080, 139.640],
  ["M9", 338.080, 144.640],
  ["M9", 338.080, 149.640],
  ["M9", 348.080, 139.640],
  ["M9", 348.080, 144.640],
  ["M9", 348.080, 149.640],
  ["M9", 388.080, 139.640],
  ["M9", 388.080, 144.640],
  ["M9", 388.080, 149.640],
  ["M9", 398.080, 139.640],
  ["M9", 398.080, 144.640],
  ["M9", 398.080, 149.640],
  ["M9", 438.080, 139.640],
  ["M9", 438.080, 144.640],
  ["M9", 438.080, 149.640],
  ["M9", 448.080, 139.640],
  ["M9", 448.080, 144.640],
  ["M9", 448.080, 149.640],
  ["M9", 488.080, 139.640],
  ["M9", 488.080, 144.640],
  ["M9", 488.080, 149.640],
  ["M9", 498.080, 139.640],
  ["M9", 498.080, 144.640],
  ["M9", 498.080, 149.640],
  ["M9", 538.080, 139.640],
  ["M9", 538.080, 144.640],
  ["M9", 538.080, 149.640],
  ["M9", 548.080, 139.640],
  ["M9", 548.080, 144.640],
  ["M9", 548.080, 149.640],
  ["M9", 588.080, 139.640],
  ["M9", 588.080, 144.640],
  ["M9", 588.080, 149.640],
  ["M9", 598.080, 139.640],
  ["M9", 598.080, 144.640],
  ["M9", 598.080, 149.640],
  ["M9", 638.080, 139.640],
  ["M9", 638.080, 144.640],
  ["M9", 638.080, 149.640],
  ["M9", 648.080, 139.640],
  ["M9", 648.080, 144.640],
  ["M9", 648.080, 149.640],
  ["M9", 688.080, 139.640],
  ["M9", 688.080, 144.640],
  ["M9", 688.080, 149.640],
  ["M9", 698.080, 139.640],
  ["M9", 698.080, 144.640],
  ["M9", 698.080, 149.640],
  ["M9", 738.080, 139.640],
  ["M9", 738.080, 144.640],
  ["M9", 738.080, 149.640],
  ["M9", 748.080, 139.640],
  ["M9", 748.080, 144.640],
  ["M9", 748.080, 149.640],
  ["M9", 18.080, 164.640],
  ["M9", 18.080, 169.640],
  ["M9", 18.080, 174.640],
  ["M9", 68.080, 164.640],
  ["M9", 68.080, 169.640],
  ["M9", 68.080, 174.640],
  ["M9", 118.080, 164.640],
  ["M9", 118.080, 169.640],
  ["M9", 118.080, 174.640],
  ["M9", 168.080, 164.640],
  ["M9", 168.080, 169.640],
  ["M9", 168.080, 174.640],
  ["M9", 218.080, 164.640],
  ["M9", 218.080, 169.640],
  ["M9", 218.080, 174.640],
  ["M9", 268.080, 164.640],
  ["M9", 268.080, 169.640],
  ["M9", 268.080, 174.640],
  ["M9", 318.080, 164.640],
  ["M9", 318.080, 169.640],
  ["M9", 318.080, 174.640],
  ["M9", 368.080, 164.640],
  ["M9", 368.080, 169.640],
  ["M9", 368.080, 174.640],
  ["M9", 418.080, 164.640],
  ["M9", 418.080, 169.640],
  ["M9", 418.080, 174.640],
  ["M9", 468.080, 164.640],
  ["M9", 468.080, 169.640],
  ["M9", 468.080, 174.640],
  ["M9", 518.080, 164.640],
  ["M9", 518.080, 169.640],
  ["M9", 518.080, 174.640],
  ["M9", 568.080, 164.640],
  ["M9", 568.080, 169.640],
  ["M9", 568.080, 174.640],
  ["M9", 618.080, 164.640],
  ["M9", 618.080, 169.640],
  ["M9", 618.080, 174.640],
  ["M9", 668.080, 164.640],
  ["M9", 668.080, 169.640],
  ["M9", 668.080, 174.640],
  ["M9", 718.080, 164.640],
  ["M9", 718.080, 169.640],
  ["M9", 718.080, 174.640],
  ["M9", 38.080, 189.640],
  ["M9", 38.080, 194.640],
  ["M9", 38.080, 199.640],
  ["M9", 48.080, 189.640],
  ["M9", 48.080, 194.640],
  ["M9", 48.080, 199.640],
  ["M9", 88.080, 189.640],
  ["M9", 88.080, 194.640],
  ["M9", 88.080, 199.640],
  ["M9", 98.080, 189.640],
  ["M9", 98.080, 194.640],
  ["M9", 98.080, 199.640],
  ["M9", 138.080, 189.640],
  ["M9", 138.080, 194.640],
  ["M9", 138.080, 199.640],
  ["M9", 148.080, 189.640],
  ["M9", 148.080, 194.640],
  ["M9", 148.080, 199.640],
  ["M9", 188.080, 189.640],
  ["M9", 188.080, 194.640],
  ["M9", 188.080, 199.640],
  ["M9", 198.080, 189.640],
  ["M9", 198.080, 194.640],
  ["M9", 198.080, 199.640],
  ["M9", 238.080, 189.640],
  ["M9", 238.080, 194.640],
  ["M9", 238.080, 199.640],
  ["M9", 248.080, 189.640],
  ["M9", 248.080, 194.640],
  ["M9", 248.080, 199.640],
  ["M9", 288.080, 189.640],
  ["M9", 288.080, 194.640],
  ["M9", 288.080, 199.640],
  ["M9", 298.080, 189.640],
  ["M9", 298.080, 194.640],
  ["M9", 298.080, 199.640],
  ["M9", 338.080, 189.640],
  ["M9", 338.080, 194.640],
  ["M9", 338.080, 199.640],
  ["M9", 348.080, 189.640],
  ["M9", 348.080, 194.640],
  ["M9", 348.080, 199.640],
  ["M9", 388.080, 189.640],
  ["M9", 388.080, 194.640],
  ["M9", 388.080, 199.640],
  ["M9", 398.080, 189.640],
  ["M9", 398.080, 194.640],
  ["M9", 398.080, 199.640],
  ["M9", 438.080, 189.640],
  ["M9", 438.080, 194.640],
  ["M9", 438.080, 199.640],
  ["M9", 448.080, 189.640],
  ["M9", 448.080, 194.640],
  ["M9", 448.080, 199.640],
  ["M9", 488.080, 189.640],
  ["M9", 488.080, 194.640],
  ["M9", 488.080, 199.640],
  ["M9", 498.080, 189.640],
  ["M9", 498.080, 194.640],
  ["M9", 498.080, 199.640],
  ["M9", 538.080, 189.640],
  ["M9", 538.080, 194.640],
  ["M9", 538.080, 199.640],
  ["M9", 548.080, 189.640],
  ["M9", 548.080, 194.640],
  ["M9", 548.080, 199.640],
  ["M9", 588.080, 189.640],
  ["M9", 588.080, 194.640],
  ["M9", 588.080, 199.640],
  ["M9", 598.080, 189.640],
  ["M9", 598.080, 194.640],
  ["M9", 598.080, 199.640],
  ["M9", 638.080, 189.640],
  ["M9", 638.080, 194.640],
  ["M9", 638.080, 199.640],
  ["M9", 648.080, 189.640],
  ["M9", 648.080, 194.640],
  ["M9", 648.080, 199.640],
  ["M9", 688.080, 189.640],
  ["M9", 688.080, 194.640],
  ["M9", 688.080, 199.640],
  ["M9", 698.080, 189.640],
  ["M9", 698.080, 194.640],
  ["M9", 698.080, 199.640],
  ["M9", 738.080, 189.640],
  ["M9", 738.080, 194.640],
  ["M9", 738.080, 199.640],
  ["M9", 748.080, 189.640],
  ["M9", 748.080, 194.640],
  ["M9", 748.080, 199.640],
  ["M9", 18.080, 214.640],
  ["M9", 18.080, 219.640],
  ["M9", 18.080, 224.640],
  ["M9", 68.080, 214.640],
  ["M9", 68.080, 219.640],
  ["M9", 68.080, 224.640],
  ["M9", 118.080, 214.640],
  ["M9", 118.080, 219.640],
  ["M9", 118.080, 224.640],
  ["M9", 168.080, 214.640],
  ["M9", 168.080, 219.640],
  ["M9", 168.080, 224.640],
  ["M9", 218.080, 214.640],
  ["M9", 218.080, 219.640],
  ["M9", 218.080, 224.640],
  ["M9", 268.080, 214.640],
  ["M9", 268.080, 219.640],
  ["M9", 268.080, 224.640],
  ["M9", 318.080, 214.640],
  ["M9", 318.080, 219.640],
  ["M9", 318.080, 224.640],
  ["M9", 368.080, 214.640],
  ["M9", 368.080, 219.640],
  ["M9", 368.080, 224.640],
  ["M9", 418.080, 214.640],
  ["M9", 418.080, 219.640],
  ["M9", 418.080, 224.640],
  ["M9", 468.080, 214.640],
  ["M9", 468.080, 219.640],
  ["M9", 468.080, 224.640],
  ["M9", 518.080, 214.640],
  ["M9", 518.080, 219.640],
  ["M9", 518.080, 224.640],
  ["M9", 568.080, 214.640],
  ["M9", 568.080, 219.640],
  ["M9", 568.080, 224.640],
  ["M9", 618.080, 214.640],
  ["M9", 618.080, 219.640],
  ["M9", 618.080, 224.640],
  ["M9", 668.080, 214.640],
  ["M9", 668.080, 219.640],
  ["M9", 668.080, 224.640],
  ["M9", 718.080, 214.640],
  ["M9", 718.080, 219.640],
  ["M9", 718.080, 224.640],
  ["M9", 38.080, 239.640],
  ["M9", 38.080, 244.640],
  ["M9", 38.080, 249.640],
  ["M9", 48.080, 239.640],
  ["M9", 48.080, 244.640],
  ["M9", 48.080, 249.640],
  ["M9", 88.080, 239.640],
  ["M9", 88.080, 244.640],
  ["M9", 88.080, 249.640],
  ["M9", 98.080, 239.640],
  ["M9", 98.080, 244.640],
  ["M9", 98.080, 249.640],
  ["M9", 138.080, 239.640],
  ["M9", 138.080, 244.640],
  ["M9", 138.080, 249.640],
  ["M9", 148.080, 239.640],
  ["M9", 148.080, 244.640],
  ["M9", 148.080, 249.640],
  ["M9", 188.080, 239.640],
  ["M9", 188.080, 244.640],
  ["M9", 188.080, 249.640],
  ["M9", 198.080, 239.640],
  ["M9", 198.080, 244.640],
  ["M9", 198.080, 249.640],
  ["M9", 238.080, 239.640],
  ["M9", 238.080, 244.640],
  ["M9", 238.080, 249.640],
  ["M9", 248.080, 239.640],
  ["M9", 248.080, 244.640],
  ["M9", 248.080, 249.640],
  ["M9", 288.080, 239.640],
  ["M9", 288.080, 244.640],
  ["M9", 288.080, 249.640],
  ["M9", 298.080, 239.640],
  ["M9", 298.080, 244.640],
  ["M9", 298.080, 249.640],
  ["M9", 338.080, 239.640],
  ["M9", 338.080, 244.640],
  ["M9", 338.080, 249.640],
  ["M9", 348.080, 239.640],
  ["M9", 348.080, 244.640],
  ["M9", 348.080, 249.640],
  ["M9", 388.080, 239.640],
  ["M9", 388.080, 244.640],
  ["M9", 388.080, 249.640],
  ["M9", 398.080, 239.640],
  ["M9", 398.080, 244.640],
  ["M9", 398.080, 249.640],
  ["M9", 438.080, 239.640],
  ["M9", 438.080, 244.640],
  ["M9", 438.080, 249.640],
  ["M9", 448.080, 239.640],
  ["M9", 448.080, 244.640],
  ["M9", 448.080, 249.640],
  ["M9", 488.080, 239.640],
  ["M9", 488.080, 244.640],
  ["M9", 488.080, 249.640],
  ["M9", 498.080, 239.640],
  ["M9", 498.080, 244.640],
  ["M9", 498.080, 249.640],
  ["M9", 538.080, 239.640],
  ["M9", 538.080, 244.640],
  ["M9", 538.080, 249.640],
  ["M9", 548.080, 239.640],
  ["M9", 548.080, 244.640],
  ["M9", 548.080, 249.640],
  ["M9", 588.080, 239.640],
  ["M9", 588.080, 244.640],
  ["M9", 588.080, 249.640],
  ["M9", 598.080, 239.640],
  ["M9", 598.080, 244.640],
  ["M9", 598.080, 249.640],
  ["M9", 638.080, 239.640],
  ["M9", 638.080, 244.640],
  ["M9", 638.080, 249.640],
  ["M9", 648.080, 239.640],
  ["M9", 648.080, 244.640],
  ["M9", 648.080, 249.640],
  ["M9", 688.080, 239.640],
  ["M9", 688.080, 244.640],
  ["M9", 688.080, 249.640],
  ["M9", 698.080, 239.640],
  ["M9", 698.080, 244.640],
  ["M9", 698.080, 249.640],
  ["M9", 738.080, 239.640],
  ["M9", 738.080, 244.640],
  ["M9", 738.080, 249.640],
  ["M9", 748.080, 239.640],
  ["M9", 748.080, 244.640],
  ["M9", 748.080, 249.640],
  ["M9", 18.080, 264.640],
  ["M9", 18.080, 269.640],
  ["M9", 18.080, 274.640],
  ["M9", 68.080, 264.640],
  ["M9", 68.080, 269.640],
  ["M9", 68.080, 274.640],
  ["M9", 118.080, 264.640],
  ["M9", 118.080, 269.640],
  ["M9", 118.080, 274.640],
  ["M9", 168.080, 264.640],
  ["M9", 168.080, 269.640],
  ["M9", 168.080, 274.640],
  ["M9", 218.080, 264.640],
  ["M9", 218.080, 269.640],
  ["M9", 218.080, 274.640],
  ["M9", 268.080, 264.640],
  ["M9", 268.080, 269.640],
  ["M9", 268.080, 274.640],
  ["M9", 318.080, 264.640],
  ["M9", 318.080, 269.640],
  ["M9", 318.080, 274.640],
  ["M9", 368.080, 264.640],
  ["M9", 368.080, 269.640],
  ["M9", 368.080, 274.640],
  ["M9", 418.080, 264.640],
  ["M9", 418.080, 269.640],
  ["M9", 418.080, 274.640],
  ["M9", 468.080, 264.640],
  ["M9", 468.080, 269.640],
  ["M9", 468.080, 274.640],
  ["M9", 518.080, 264.640],
  ["M9", 518.080, 269.640],
  ["M9", 518.080, 274.640],
  ["M9", 568.080, 264.640],
  ["M9", 568.080, 269.640],
  ["M9", 568.080, 274.640],
  ["M9", 618.080, 264.640],
  ["M9", 618.080, 269.640],
  ["M9", 618.080, 274.640],
  ["M9", 668.080, 264.640],
  ["M9", 668.080, 269.640],
  ["M9", 668.080, 274.640],
  ["M9", 718.080, 264.640],
  ["M9", 718.080, 269.640],
  ["M9", 718.080, 274.640],
  ["M9", 38.080, 289.640],
  ["M9", 38.080, 294.640],
  ["M9", 38.080, 299.640],
  ["M9", 48.080, 289.640],
  ["M9", 48.080, 294.640],
  ["M9", 48.080, 299.640],
  ["M9", 88.080, 289.640],
  ["M9", 88.080, 294.640],
  ["M9", 88.080, 299.640],
  ["M9", 98.080, 289.640],
  ["M9", 98.080, 294.640],
  ["M9", 98.080, 299.640],
  ["M9", 138.080, 289.640],
  ["M9", 138.080, 294.640],
  ["M9", 138.080, 299.640],
  ["M9", 148.080, 289.640],
  ["M9", 148.080, 294.640],
  ["M9", 148.080, 299.640],
  ["M9", 188.080, 289.640],
  ["M9", 188.080, 294.640],
  ["M9", 188.080, 299.640],
  ["M9", 198.080, 289.640],
  ["M9", 198.080, 294.640],
  ["M9", 198.080, 299.640],
  ["M9", 238.080, 289.640],
  ["M9", 238.080, 294.640],
  ["M9", 238.080, 299.640],
  ["M9", 248.080, 289.640],
  ["M9", 248.080, 294.640],
  ["M9", 248.080, 299.640],
  ["M9", 288.080, 289.640],
  ["M9", 288.080, 294.640],
  ["M9", 288.080, 299.640],
  ["M9", 298.080, 289.640],
  ["M9", 298.080, 294.640],
  ["M9", 298.080, 299.640],
  ["M9", 338.080, 289.640],
  ["M9", 338.080, 294.640],
  ["M9", 338.080, 299.640],
  ["M9", 348.080, 289.640],
  ["M9", 348.080, 294.640],
  ["M9", 348.080, 299.640],
  ["M9", 388.080, 289.640],
  ["M9", 388.080, 294.640],
  ["M9", 388.080, 299.640],
  ["M9", 398.080, 289.640],
  ["M9", 398.080, 294.640],
  ["M9", 398.080, 299.640],
  ["M9", 438.080, 289.640],
  ["M9", 438.080, 294.640],
  ["M9", 438.080, 299.640],
  ["M9", 448.080, 289.640],
  ["M9", 448.080, 294.640],
  ["M9", 448.080, 299.640],
  ["M9", 488.080, 289.640],
  ["M9", 488.080, 294.640],
  ["M9", 488.080, 299.640],
  ["M9", 498.080, 289.640],
  ["M9", 498.080, 294.640],
  ["M9", 498.080, 299.640],
  ["M9", 538.080, 289.640],
  ["M9", 538.080, 294.640],
  ["M9", 538.080, 299.640],
  ["M9", 548.080, 289.640],
  ["M9", 548.080, 294.640],
  ["M9", 548.080, 299.640],
  ["M9", 588.080, 289.640],
  ["M9", 588.080, 294.640],
  ["M9", 588.080, 299.640],
  ["M9", 598.080, 289.640],
  ["M9", 598.080, 294.640],
  ["M9", 598.080, 299.640],
  ["M9", 638.080, 289.640],
  ["M9", 638.080, 294.640],
  ["M9", 638.080, 299.640],
  ["M9", 648.080, 289.640],
  ["M9", 648.080, 294.640],
  ["M9", 648.080, 299.640],
  ["M9", 688.080, 289.640],
  ["M9", 688.080, 294.640],
  ["M9", 688.080, 299.640],
  ["M9", 698.080, 289.640],
  ["M9", 698.080, 294.640],
  ["M9", 698.080, 299.640],
  ["M9", 738.080, 289.640],
  ["M9", 738.080, 294.640],
  ["M9", 738.080, 299.640],
  ["M9", 748.080, 289.640],
  ["M9", 748.080, 294.640],
  ["M9", 748.080, 299.640]
]
sources.VSS = [
  ["M9", 43.080, 14.640],
  ["M9", 43.080, 19.640],
  ["M9", 43.080, 24.640],
  ["M9", 93.080, 14.640],
  ["M9", 93.080, 19.640],
  ["M9", 93.080, 24.640],
  ["M9", 143.080, 14.640],
  ["M9", 143.080, 19.640],
  ["M9", 143.080, 24.640],
  ["M9", 193.080, 14.640],
  ["M9", 193.080, 19.640],
  ["M9", 193.080, 24.640],
  ["M9", 243.080, 14.640],
  ["M9", 243.080, 19.640],
  ["M9", 243.080, 24.640],
  ["M9", 293.080, 14.640],
  ["M9", 293.080, 19.640],
  ["M9", 293.080, 24.640],
  ["M9", 343.080, 14.640],
  ["M9", 343.080, 19.640],
  ["M9", 343.080, 24.640],
  ["M9", 393.080, 14.640],
  ["M9", 393.080, 19.640],
  ["M9", 393.080, 24.640],
  ["M9", 443.080, 14.640],
  ["M9", 443.080, 19.640],
  ["M9", 443.080, 24.640],
  ["M9", 493.080, 14.640],
  ["M9", 493.080, 19.640],
  ["M9", 493.080, 24.640],
  ["M9", 543.080, 14.640],
  ["M9", 543.080, 19.640],
  ["M9", 543.080, 24.640],
  ["M9", 593.080, 14.640],
  ["M9", 593.080, 19.640],
  ["M9", 593.080, 24.640],
  ["M9", 643.080, 14.640],
  ["M9", 643.080, 19.640],
  ["M9", 643.080, 24.640],
  ["M9", 693.080, 14.640],
  ["M9", 693.080, 19.640],
  ["M9", 693.080, 24.640],
  ["M9", 743.080, 14.640],
  ["M9", 743.080, 19.640],
  ["M9", 743.080, 24.640],
  ["M9", 13.080, 39.640],
  ["M9", 13.080, 44.640],
  ["M9", 13.080, 49.640],
  ["M9", 23.080, 39.640],
  ["M9", 23.080, 44.640],
  ["M9", 23.080, 49.640],
  ["M9", 63.080, 39.640],
  ["M9", 63.080, 44.640],
  ["M9", 63.080, 49.640],
  ["M9", 73.080, 39.640],
  ["M9", 73.080, 44.640],
  ["M9", 73.080, 49.640],
  ["M9", 113.080, 39.640],
  ["M9", 113.080, 44.640],
  ["M9", 113.080, 49.640],
  ["M9", 123.080, 39.640],
  ["M9", 123.080, 44.640],
  ["M9", 123.080, 49.640],
  ["M9", 163.080, 39.640],
  ["M9", 163.080, 44.640],
  ["M9", 163.080, 49.640],
  ["M9", 173.080, 39.640],
  ["M9", 173.080, 44.640],
  ["M9", 173.080, 49.640],
  ["M9", 213.080, 39.640],
  ["M9", 213.080, 44.640],
  ["M9", 213.080, 49.640],
  ["M9", 223.080, 39.640],
  ["M9", 223.080, 44.640],
  ["M9", 223.080, 49.640],
  ["M9", 263.080, 39.640],
  ["M9", 263.080, 44.640],
  ["M9", 263.080, 49.640],
  ["M9", 273.080, 39.640],
  ["M9", 273.080, 44.640],
  ["M9", 273.080, 49.640],
  ["M9", 313.080, 39.640],
  ["M9", 313.080, 44.640],
  ["M9", 313.080, 49.640],
  ["M9", 323.080, 39.640],
  ["M9", 323.080, 44.640],
  ["M9", 323.080, 49.640],
  ["M9", 363.080, 39.640],
  ["M9", 363.080, 44.640],
  ["M9", 363.080, 49.640],
  ["M9", 373.080, 39.640],
  ["M9", 373.080, 44.640],
  ["M9", 373.080, 49.640],
  ["M9", 413.080, 39.640],
  ["M9", 413.080, 44.640],
  ["M9", 413.080, 49.640],
  ["M9", 423.080, 39.640],
  ["M9", 423.080, 44.640],
  ["M9", 423.080, 49.640],
  ["M9", 463.080, 39.640],
  ["M9", 463.080, 44.640],
  ["M9", 463.080, 49.640],
  ["M9", 473.080, 39.640],
  ["M9", 473.080, 44.640],
  ["M9", 473.080, 49.640],
  ["M9", 513.080, 39.640],
  ["M9", 513.080, 44.640],
  ["M9", 513.080, 49.640],
  ["M9", 523.080, 39.640],
  ["M9", 523.080, 44.640],
  ["M9", 523.080, 49.640],
  ["M9", 563.080, 39.640],
  ["M9", 563.080, 44.640],
  ["M9", 563.080, 49.640],
  ["M9", 573.080, 39.640],
  ["M9", 573.080, 44.640],
  ["M9", 573.080, 49.640],
  ["M9", 613.080, 39.640],
  ["M9", 613.080, 44.640],
  ["M9", 613.080, 49.640],
  ["M9", 623.080, 39.640],
  ["M9", 623.080, 44.640],
  ["M9", 623.080, 49.640],
  ["M9", 663.080, 39.640],
  ["M9", 663.080, 44.640],
  ["M9", 663.080, 49.640],
  ["M9", 673.080, 39.640],
  ["M9", 673.080, 44.640],
  ["M9", 673.080, 49.640],
  ["M9", 713.080, 39.640],
  ["M9", 713.080, 44.640],
  ["M9", 713.080, 49.640],
  ["M9", 723.080, 39.640],
  ["M9", 723.080, 44.640],
  ["M9", 723.080, 49.640],
  ["M9", 43.080, 64.640],
  ["M9", 43.080, 69.640],
  ["M9", 43.080, 74.640],
  ["M9", 93.080, 64.640],
  ["M9", 93.080, 69.640],
  ["M9", 93.080, 74.640],
  ["M9", 143.080, 64.640],
  ["M9", 143.080, 69.640],
  ["M9", 143.080, 74.640],
  ["M9", 193.080, 64.640],
  ["M9", 193.080, 69.640],
  ["M9", 193.080, 74.640],
  ["M9", 243.080, 64.640],
  ["M9", 243.080, 69.640],
  ["M9", 243.080, 74.640],
  ["M9", 293.080, 64.640],
  ["M9", 293.080, 69.640],
  ["M9", 293.080, 74.640],
  ["M9", 343.080, 64.640],
  ["M9", 343.080, 69.640],
  ["M9", 343.080, 74.640],
  ["M9", 393.080, 64.640],
  ["M9", 393.080, 69.640],
  ["M9", 393.080, 74.640],
  ["M9", 443.080, 64.640],
  ["M9", 443.080, 69.640],
  ["M9", 443.080, 74.640],
  ["M9", 493.080, 64.640],
  ["M9", 493.080, 69.640],
  ["M9", 493.080, 74.640],
  ["M9", 543.080, 64.640],
  ["M9", 543.080, 69.640],
  ["M9", 543.080, 74.640],
  ["M9", 593.080, 64.640],
  ["M9", 593.080, 69.640],
  ["M9", 593.080, 74.640],
  ["M9", 643.080, 64.640],
  ["M9", 643.080, 69.640],
  ["M9", 643.080, 74.640],
  ["M9", 693.080, 64.640],
  ["M9", 693.080, 69.640],
  ["M9", 693.080, 74.640],
  ["M9", 743.080, 64.640],
  ["M9", 743.080, 69.640],
  ["M9", 743.080, 74.640],
  ["M9", 13.080, 89.640],
  ["M9", 13.080, 94.640],
  ["M9", 13.080, 99.640],
  ["M9", 23.080, 89.640],
  ["M9", 23.080, 94.640],
  ["M9", 23.080, 99.640],
  ["M9", 63.080, 89.640],
  ["M9", 63.080, 94.640],
  ["M9", 63.080, 99.640],
  ["M9", 73.080, 89.640],
  ["M9", 73.080, 94.640],
  ["M9", 73.080, 99.640],
  ["M9", 113.080, 89.640],
  ["M9", 113.080, 94.640],
  ["M9", 113.080, 99.640],
  ["M9", 123.080, 89.640],
  ["M9", 123.080, 94.640],
  ["M9", 123.080, 99.640],
  ["M9", 163.080, 89.640],
  ["M9", 163.080, 94.640],
  ["M9", 163.080, 99.640],
  ["M9", 173.080, 89.640],
  ["M9", 173.080, 94.640],
  ["M9", 173.080, 99.640],
  ["M9", 213.080, 89.640],
  ["M9", 213.080, 94.640],
  ["M9", 213.080, 99.640],
  ["M9", 223.080, 89.640],
  ["M9", 223.080, 94.640],
  ["M9", 223.080, 99.640],
  ["M9", 263.080, 89.640],
  ["M9", 263.080, 94.640],
  ["M9", 263.080, 99.640],
  ["M9", 273.080, 89.640],
  ["M9", 273.080, 94.640],
  ["M9", 273.080, 99.640],
  ["M9", 313.080, 89.640],
  ["M9", 313.080, 94.640],
  ["M9", 313.080, 99.640],
  ["M9", 323.080, 89.640],
  ["M9", 323.080, 94.640],
  ["M9", 323.080, 99.640],
  ["M9", 363.080, 89.640],
  ["M9", 363.080, 94.640],
  ["M9", 363.080, 99.640],
  ["M9", 373.080, 89.640],
  ["M9", 373.080, 94.640],
  ["M9", 373.080, 99.640],
  ["M9", 413.080, 89.640],
  ["M9", 413.080, 94.640],
  ["M9", 413.080, 99.640],
  ["M9", 423.080, 89.640],
  ["M9", 423.080, 94.640],
  ["M9", 423.080, 99.640],
  ["M9", 463.080, 89.640],
  ["M9", 463.080, 94.640],
  ["M9", 463.080, 99.640],
  ["M9", 473.080, 89.640],
  ["M9", 473.080, 94.640],
  ["M9", 473.080, 99.640],
  ["M9", 513.080, 89.640],
  ["M9", 513.080, 94.640],
  ["M9", 513.080, 99.640],
  ["M9", 523.080, 89.640],
  ["M9", 523.080, 94.640],
  ["M9", 523.080, 99.640],
  ["M9", 563.080, 89.640],
  ["M9", 563.080, 94.640],
  ["M9", 563.080, 99.640],
  ["M9", 573.080, 89.640],
  ["M9", 573.080, 94.640],
  ["M9", 573.080, 99.640],
  ["M9", 613.080, 89.640],
  ["M9", 613.080, 94.640],
  ["M9", 613.080, 99.640],
  ["M9", 623.080, 89.640],
  ["M9", 623.080, 94.640],
  ["M9", 623.080, 99.640],
  ["M9", 663.080, 89.640],
  ["M9", 663.080, 94.640],
  ["M9", 663.080, 99.640],
  ["M9", 673.080, 89.640],
  ["M9", 673.080, 94.640],
  ["M9", 673.080, 99.640],
  ["M9", 713.080, 89.640],
  ["M9", 713.080, 94.640],
  ["M9", 713.080, 99.640],
  ["M9", 723.080, 89.640],
  ["M9", 723.080, 94.640],
  ["M9", 723.080, 99.640],
  ["M9", 43.080, 114.640],
  ["M9", 43.080, 119.640],
  ["M9", 43.080, 124.640],
  ["M9", 93.080, 114.640],
  ["M9", 93.080, 119.640],
  ["M9", 93.080, 124.640],
  ["M9", 143.080, 114.640],
  ["M9", 143.080, 119.640],
  ["M9", 143.080, 124.640],
  ["M9", 193.080, 114.640],
  ["M9", 193.080, 119.640],
  ["M9", 193.080, 124.640],
  ["M9", 243.080, 114.640],
  ["M9", 243.080, 119.640],
  ["M9", 243.080, 124.640],
  ["M9", 293.080, 114.640],
  ["M9", 293.080, 119.640],
  ["M9", 293.080, 124.640],
  ["M9", 343.080, 114.640],
  ["M9", 343.080, 119.640],
  ["M9", 343.080, 124.640],
  ["M9", 393.080, 114.640],
  ["M9", 393.080, 119.640],
  ["M9", 393.080, 124.640],
  ["M9", 443.080, 114.640],
  ["M9", 443.080, 119.640],
  ["M9", 443.080, 124.640],
  ["M9", 493.080, 114.640],
  ["M9", 493.080, 119.640],
  ["M9", 493.080, 124.640],
  ["M9", 543.080, 114.640],
  ["M9", 543.080, 119.640],
  ["M9", 543.080, 124.640],
  ["M9", 593.080, 114.640],
  ["M9", 593.080, 119.640],
  ["M9", 593.080, 124.640],
  ["M9", 643.080, 114.640],
  ["M9", 643.080, 119.640],
  ["M9", 643.080, 124.640],
  ["M9", 693.080, 114.640],
  ["M9", 693.080, 119.640],
  ["M9", 693.080, 124.640],
  ["M9", 743.080, 114.640],
  ["M9", 743.080, 119.640],
  ["M9", 743.080, 124.640],
  ["M9", 13.080, 139.640],
  ["M9", 13.080, 144.640],
  ["M9", 13.080, 149.640],
  ["M9", 23.080, 139.640],
  ["M9", 23.080, 144.640],
  ["M9", 23.080, 149.640],
  ["M9", 63.080, 139.640],
  ["M9", 63.080, 144.640],
  ["M9", 63.080, 149.640],
  ["M9", 73.080, 139.640],
  ["M9", 73.080, 144.640],
  ["M9", 73.080, 149.640],
  ["M9", 113.080, 139.640],
  ["M9", 113.080, 144.640],
  ["M9", 113.080, 149.640],
  ["M9", 123.080, 139.640],
  ["M9", 123.080, 144.640],
  ["M9", 123.080, 149.640],
  ["M9", 163.080, 139.640],
  ["M9", 163.080, 144.640],
  ["M9", 163.080, 149.640],
  ["M9", 173.080, 139.640],
  ["M9", 173.080, 144.640],
  ["M9", 173.080, 149.640],
  ["M9", 213.080, 139.640],
  ["M9", 213.080, 144.640],
  ["M9", 213.080, 149.640],
  ["M9", 223.080, 139.640],
  ["M9", 223.080, 144.640],
  ["M9", 223.080, 149.640],
  ["M9", 263.080, 139.640],
  ["M9", 263.080, 144.640],
  ["M9", 263.080, 149.640],
  ["M9", 273.080, 139.640],
  ["M9", 273.080, 144.640],
  ["M9", 273.080, 149.640],
  ["M9", 313.080, 139.640],
  ["M9", 313.080, 144.640],
  ["M9", 313.080, 149.640],
  ["M9", 323.080, 139.640],
  ["M9", 323.080, 144.640],
  ["M9", 323.080, 149.640],
  ["M9", 363.080, 139.640],
  ["M9", 363.080, 144.640],
  ["M9", 363.080, 149.640],
  ["M9", 373.080, 139.640],
  ["M9", 373.080, 144.640],
  ["M9", 373.080, 149.640],
  ["M9", 413.080, 139.640],
  ["M9", 413.080, 144.640],
  ["M9", 413.080, 149.640],
  ["M9", 423.080, 139.640],
  ["M9", 423.080, 144.640],
  ["M9", 423.080, 149.640],
  ["M9", 463.080, 139.640],
  ["M9", 463.080, 144.640],
  ["M9", 463.080, 149.640],
  ["M9", 473.080, 139.640],
  ["M9", 473.080, 144.640],
  ["M9", 473.080, 149.640],
  ["M9", 513.080, 139.640],
  ["M9", 513.080, 144.640],
  ["M9", 513.080, 149.640],
  ["M9", 523.080, 139.640],
  ["M9", 523.080, 144.640],
  ["M9", 523.080, 149.640],
  ["M9", 563.080, 139.640],
  ["M9", 563.080, 144.640],
  ["M9", 563.080, 149.640],
  ["M9", 573.080, 139.640],
  ["M9", 573.080, 144.640],
  ["M9", 573.080, 149.640],
  ["M9", 613.080, 139.640],
  ["M9", 613.080, 144.640],
  ["M9", 613.080, 149.640],
  ["M9", 623.080, 139.640],
  ["M9", 623.080, 144.640],
  ["M9", 623.080, 149.640],
  ["M9", 663.080, 139.640],
  ["M9", 663.080, 144.640],
  ["M9", 663.080, 149.640],
  ["M9", 673.080, 139.640],
  ["M9", 673.080, 144.640],
  ["M9", 673.080, 149.640],
  ["M9", 713.080, 139.640],
  ["M9", 713.080, 144.640],
  ["M9", 713.080, 149.640],
  ["M9", 723.080, 139.640],
  ["M9", 723.080, 144.640],
  ["M9", 723.080, 149.640],
  ["M9", 43.080, 164.640],
  ["M9", 43.080, 169.640],
  ["M9", 43.080, 174.640],
  ["M9", 93.080, 164.640],
  ["M9", 93.080, 169.640],
  ["M9", 93.080, 174.640],
  ["M9", 143.080, 164.640],
  ["M9", 143.080, 169.640],
  ["M9", 143.080, 174.640],
  ["M9", 193.080, 164.640],
  ["M9", 193.080, 169.640],
  ["M9", 193.080, 174.640],
  ["M9", 243.080, 164.640],
  ["M9", 243.080, 169.640],
  ["M9", 243.080, 174.640],
  ["M9", 293.080, 164.640],
  ["M9", 293.080, 169.640],
  ["M9", 293.080, 174.640],
  ["M9", 343.080, 164.640],
  ["M9", 343.080, 169.640],
  ["M9", 343.080, 174.640],
  ["M9", 393.080, 164.640],
  ["M9", 393.080, 169.640],
  ["M9", 393.080, 174.640],
  ["M9", 443.080, 164.640],
  ["M9", 443.080, 169.640],
  ["M9", 443.080, 174.640],
  ["M9", 493.080, 164.640],
  ["M9", 493.080, 169.640],
  ["M9", 493.080, 174.640],
  ["M9", 543.080, 164.640],
  ["M9", 543.080, 169.640],
  ["M9", 543.080, 174.640],
  ["M9", 593.080, 164.640],
  ["M9", 593.080, 169.640],
  ["M9", 593.080, 174.640],
  ["M9", 643.080, 164.640],
  ["M9", 643.080, 169.640],
  ["M9", 643.080, 174.640],
  ["M9", 693.080, 164.640],
  ["M9", 693.080, 169.640],
  ["M9", 693.080, 174.640],
  ["M9", 743.080, 164.640],
  ["M9", 743.080, 169.640],
  ["M9", 743.080, 174.640],
  ["M9", 13.080, 189.640],
  ["M9", 13.080, 194.640],
  ["M9", 13.080, 199.640],
  ["M9", 23.080, 189.640],
  ["M9", 23.080, 194.640],
  ["M9", 23.080, 199.640],
  ["M9", 63.080, 189.640],
  ["M9", 63.080, 194.640],
  ["M9", 63.080, 199.640],
  ["M9", 73.080, 189.640],
  ["M9", 73.080, 194.640],
  ["M9", 73.080, 199.640],
  ["M9", 113.080, 189.640],
  ["M9", 113.080, 194.640],
  ["M9", 113.080, 199.640],
  ["M9", 123.080, 189.640],
  ["M9", 123.080, 194.640],
  ["M9", 123.080, 199.640],
  ["M9", 163.080, 189.640],
  ["M9", 163.080, 194.640],
  ["M9", 163.080, 199.640],
  ["M9", 173.080, 189.640],
  ["M9", 173.080, 194.640],
  ["M9", 173.080, 199.640],
  ["M9", 213.080, 189.640],
  ["M9", 213.080, 194.640],
  ["M9", 213.080, 199.640],
  ["M9", 223.080, 189.640],
  ["M9", 223.080, 194.640],
  ["M9", 223.080, 199.640],
  ["M9", 263.080, 189.640],
  ["M9", 263.080, 194.640],
  ["M9", 263.080, 199.640],
  ["M9", 273.080, 189.640],
  ["M9", 273.080, 194.640],
  ["M9", 273.080, 199.640],
  ["M9", 313.080, 189.640],
  ["M9", 313.080, 194.640],
  ["M9", 313.080, 199.640],
  ["M9", 323.080, 189.640],
  ["M9", 323.080, 194.640],
  ["M9", 323.080, 199.640],
  ["M9", 363.080, 189.640],
  ["M9", 363.080, 194.640],
  ["M9", 363.080, 199.640],
  ["M9", 373.080, 189.640],
  ["M9", 373.080, 194.640],
  ["M9", 373.080, 199.640],
  ["M9", 413.080, 189.640],
  ["M9", 413.080, 194.640],
  ["M9", 413.080, 199.640],
  ["M9", 423.080, 189.640],
  ["M9", 423.080, 194.640],
  ["M9", 423.080, 199.640],
  ["M9", 463.080, 189.640],
  ["M9", 463.080, 194.640],
  ["M9", 463.080, 199.640],
  ["M9", 473.080, 189.640],
  ["M9", 473.080, 194.640],
  ["M9", 473.080, 199.640],
  ["M9", 513.080, 189.640],
  ["M9", 513.080, 194.640],
  ["M9", 513.080, 199.640],
  ["M9", 523.080, 189.640],
  ["M9", 523.080, 194.640],
  ["M9", 523.080, 199.640],
  ["M9", 563.080, 189.640],
  ["M9", 563.080, 194.640],
  ["M9", 563.080, 199.640],
  ["M9", 573.080, 189.640],
  ["M9", 573.080, 194.640],
  ["M9", 573.080, 199.640],
  ["M9", 613.080, 189.640],
  ["M9", 613.080, 194.640],
  ["M9", 613.080, 199.640],
  ["M9", 623.080, 189.640],
  ["M9", 623.080, 194.640],
  ["M9", 623.080, 199.640],
  ["M9", 663.080, 189.640],
  ["M9", 663.080, 194.640],
  ["M9", 663.080, 199.640],
  ["M9", 673.080, 189.640],
  ["M9", 673.080, 194.640],
  ["M9", 673.080, 199.640],
  ["M9", 713.080, 189.640],
  ["M9", 713.080, 194.640],
  ["M9", 713.080, 199.640],
  ["M9", 723.080, 189.640],
  ["M9", 723.080, 194.640],
  ["M9", 723.080, 199.640],
  ["M9", 43.080, 214.640],
  ["M9", 43.080, 219.640],
  ["M9", 43.080, 224.640],
  ["M9", 93.080, 214.640],
  ["M9", 93.080, 219.640],
  ["M9", 93.080, 224.640],
  ["M9", 143.080, 214.640],
  ["M9", 143.080, 219.640],
  ["M9", 143.080, 224.640],
  ["M9", 193.080, 214.640],
  ["M9", 193.080, 219.640],
  ["M9", 193.080, 224.640],
  ["M9", 243.080, 214.640],
  ["M9", 243.080, 219.640],
  ["M9", 243.080, 224.640],
  ["M9", 293.080, 214.640],
  ["M9", 293.080, 219.640],
  ["M9", 293.080, 224.640],
  ["M9", 343.080, 214.640],
  ["M9", 343.080, 219.640],
  ["M9", 343.080, 224.640],
  ["M9", 393.080, 214.640],
  ["M9", 393.080, 219.640],
  ["M9", 393.080, 224.640],
  ["M9", 443.080, 214.640],
  ["M9", 443.080, 219.640],
  ["M9", 443.080, 224.640],
  ["M9", 493.080, 214.640],
  ["M9", 493.080, 219.640],
  ["M9", 493.080, 224.640],
  ["M9", 543.080, 214.640],
  ["M9", 543.080, 219.640],
  ["M9", 543.080, 224.640],
  ["M9", 593.080, 214.640],
  ["M9", 593.080, 219.640],
  ["M9", 593.080, 224.640],
  ["M9", 643.080, 214.640],
  ["M9", 643.080, 219.640],
  ["M9", 643.080, 224.640],
  ["M9", 693.080, 214.640],
  ["M9", 693.080, 219.640],
  ["M9", 693.080, 224.640],
  ["M9", 743.080, 214.640],
  ["M9", 743.080, 219.640],
  ["M9", 743.080, 224.640],
  ["M9", 13.080, 239.640],
  ["M9", 13.080, 244.640],
  ["M9", 13.080, 249.640],
  ["M9", 23.080, 239.640],
  ["M9", 23.080, 244.640],
  ["M9", 23.080, 249.640],
  ["M9", 63.080, 239.640],
  ["M9", 63.080, 244.640],
  ["M9", 63.080, 249.640],
  ["M9", 73.080, 239.640],
  ["M9", 73.080, 244.640],
  ["M9", 73.080, 249.640],
  ["M9", 113.080, 239.640],
  ["M9", 113.080, 244.640],
  ["M9", 113.080, 249.640],
  ["M9", 123.080, 239.640],
  ["M9", 123.080, 244.640],
  ["M9", 123.080, 249.640],
  ["M9", 163.080, 239.640],
  ["M9", 163.080, 244.640],
  ["M9", 163.080, 249.640],
  ["M9", 173.080, 239.640],
  ["M9", 173.080, 244.640],
  ["M9", 173.080, 249.640],
  ["M9", 213.080, 239.640],
  ["M9", 213.080, 244.640],
  ["M9", 213.080, 249.640],
  ["M9", 223.080, 239.640],
  ["M9", 223.080, 244.640],
  ["M9", 223.080, 249.640],
  ["M9", 263.080, 239.640],
  ["M9", 263.080, 244.640],
  ["M9", 263.080, 249.640],
  ["M9", 273.080, 239.640],
  ["M9", 273.080, 244.640],
  ["M9", 273.080, 249.640],
  ["M9", 313.080, 239.640],
  ["M9", 313.080, 244.640],
  ["M9", 313.080, 249.640],
  ["M9", 323.080, 239.640],
  ["M9", 323.080, 244.640],
  ["M9", 323.080, 249.640],
  ["M9", 363.080, 239.640],
  ["M9", 363.080, 244.640],
  ["M9", 363.080, 249.640],
  ["M9", 373.080, 239.640],
  ["M9", 373.080, 244.640],
  ["M9", 373.080, 249.640],
  ["M9", 413.080, 239.640],
  ["M9", 413.080, 244.640],
  ["M9", 413.080, 249.640],
  ["M9", 423.080, 239.640],
  ["M9", 423.080, 244.640],
  ["M9", 423.080, 249.640],
  ["M9", 463.080, 239.640],
  ["M9", 463.080, 244.640],
  ["M9", 463.080, 249.640],
  ["M9", 473.080, 239.640],
  ["M9", 473.080, 244.640],
  ["M9", 473.080, 249.640],
  ["M9", 513.080, 239.640],
  ["M9", 513.080, 244.640],
  ["M9", 513.080, 249.640],
  ["M9", 523.080, 239.640],
  ["M9", 523.080, 244.640],
  ["M9", 523.080, 249.640],
  ["M9", 563.080, 239.640],
  ["M9", 563.080, 244.640],
  ["M9", 563.080, 249.640],
  ["M9", 573.080, 239.640],
  ["M9", 573.080, 244.640],
  ["M9", 573.080, 249.640],
  ["M9", 613.080, 239.640],
  ["M9", 613.080, 244.640],
  ["M9", 613.080, 249.640],
  ["M9", 623.080, 239.640],
  ["M9", 623.080, 244.640],
  ["M9", 623.080, 249.640],
  ["M9", 663.080, 239.640],
  ["M9", 663.080, 244.640],
  ["M9", 663.080, 249.640],
  ["M9", 673.080, 239.640],
  ["M9", 673.080, 244.640],
  ["M9", 673.080, 249.640],
  ["M9", 713.080, 239.640],
  ["M9", 713.080, 244.640],
  ["M9", 713.080, 249.640],
  ["M9", 723.080, 239.640],
  ["M9", 723.080, 244.640],
  ["M9", 723.080, 249.640],
  ["M9", 43.080, 264.640],
  ["M9", 43.080, 269.640],
  ["M9", 43.080, 274.640],
  ["M9", 93.080, 264.640],
  ["M9", 93.080, 269.640],
  ["M9", 93.080, 274.640],
  ["M9", 143.080, 264.640],
  ["M9", 143.080, 269.640],
  ["M9", 143.080, 274.640],
  ["M9", 193.080, 264.640],
  ["M9", 193.080, 269.640],
  ["M9", 193.080, 274.640],
  ["M9", 243.080, 264.640],
  ["M9", 243.080, 269.640],
  ["M9", 243.080, 274.640],
  ["M9", 293.080, 264.640],
  ["M9", 293.080, 269.640],
  ["M9", 293.080, 274.640],
  ["M9", 343.080, 264.640],
  ["M9", 343.080, 269.640],
  ["M9", 343.080, 274.640],
  ["M9", 393.080, 264.640],
  ["M9", 393.080, 269.640],
  ["M9", 393.080, 274.640],
  ["M9", 443.080, 264.640],
  ["M9", 443.080, 269.640],
  ["M9", 443.080, 274.640],
  ["M9", 493.080, 264.640],
  ["M9", 493.080, 269.640],
  ["M9", 493.080, 274.640],
  ["M9", 543.080, 264.640],
  ["M9", 543.080, 269.640],
  ["M9", 543.080, 274.640],
  ["M9", 593.080, 264.640],
  ["M9", 593.080, 269.640],
  ["M9", 593.080, 274.640],
  ["M9", 643.080, 264.640],
  ["M9", 643.080, 269.640],
  ["M9", 643.080, 274.640],
  ["M9", 693.080, 264.640],
  ["M9", 693.080, 269.640],
  ["M9", 693.080, 274.640],
  ["M9", 743.080, 264.640],
  ["M9", 743.080, 269.640],
  ["M9", 743.080, 274.640],
  ["M9", 13.080, 289.640],
  ["M9", 13.080, 294.640],
  ["M9", 13.080, 299.640],
  ["M9", 23.080, 289.640],
  ["M9", 23.080, 294.640],
  ["M9", 23.080, 299.640],
  ["M9", 63.080, 289.640],
  ["M9", 63.080, 294.640],
  ["M9", 63.080, 299.640],
  ["M9", 73.080, 289.640],
  ["M9", 73.080, 294.640],
  ["M9", 73.080, 299.640],
  ["M9", 113.080, 289.640],
  ["M9", 113.080, 294.640],
  ["M9", 113.080, 299.640],
  ["M9", 123.080, 289.640],
  ["M9", 123.080, 294.640],
  ["M9", 123.080, 299.640],
  ["M9", 163.080, 289.640],
  ["M9", 163.080, 294.640],
  ["M9", 163.080, 299.640],
  ["M9", 173.080, 289.640],
  ["M9", 173.080, 294.640],
  ["M9", 173.080, 299.640],
  ["M9", 213.080, 289.640],
  ["M9", 213.080, 294.640],
  ["M9", 213.080, 299.640],
  ["M9", 223.080, 289.640],
  ["M9", 223.080, 294.640],
  ["M9", 223.080, 299.640],
  ["M9", 263.080, 289.640],
  ["M9", 263.080, 294.640],
  ["M9", 263.080, 299.640],
  ["M9", 273.080, 289.640],
  ["M9", 273.080, 294.640],
  ["M9", 273.080, 299.640],
  ["M9", 313.080, 289.640],
  ["M9", 313.080, 294.640],
  ["M9", 313.080, 299.640],
  ["M9", 323.080, 289.640],
  ["M9", 323.080, 294.640],
  ["M9", 323.080, 299.640],
  ["M9", 363.080, 289.640],
  ["M9", 363.080, 294.640],
  ["M9", 363.080, 299.640],
  ["M9", 373.080, 289.640],
  ["M9", 373.080, 294.640],
  ["M9", 373.080, 299.640],
  ["M9", 413.080, 289.640],
  ["M9", 413.080, 294.640],
  ["M9", 413.080, 299.640],
  ["M9", 423.080, 289.640],
  ["M9", 423.080, 294.640],
  ["M9", 423.080, 299.640],
  ["M9", 463.080, 289.640],
  ["M9", 463.080, 294.640],
  ["M9", 463.080, 299.640],
  ["M9", 473.080, 289.640],
  ["M9", 473.080, 294.640],
  ["M9", 473.080, 299.640],
  ["M9", 513.080, 289.640],
  ["M9", 513.080, 294.640],
  ["M9", 513.080, 299.640],
  ["M9", 523.080, 289.640],
  ["M9", 523.080, 294.640],
  ["M9", 523.080, 299.640],
  ["M9", 563.080, 289.640],
  ["M9", 563.080, 294.640],
  ["M9", 563.080, 299.640],
  ["M9", 573.080, 289.640],
  ["M9", 573.080, 294.640],
  ["M9", 573.080, 299.640],
  ["M9", 613.080, 289.640],
  ["M9", 613.080, 294.640],
  ["M9", 613.080, 299.640],
  ["M9", 623.080, 289.640],
  ["M9", 623.080, 294.640],
  ["M9", 623.080, 299.640],
  ["M9", 663.080, 289.640],
  ["M9", 663.080, 294.640],
  ["M9", 663.080, 299.640],
  ["M9", 673.080, 289.640],
  ["M9", 673.080, 294.640],
  ["M9", 673.080, 299.640],
  ["M9", 713.080, 289.640],
  ["M9", 713.080, 294.640],
  ["M9", 713.080, 299.640],
  ["M9", 723.080, 289.640],
  ["M9", 723.080, 294.640],
  ["M9", 723.080, 299.640]
]
