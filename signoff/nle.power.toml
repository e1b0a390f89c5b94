# ============================================================================
# nle.power.toml : bump feed points, written by flow/nle/feed_points.tcl
# ============================================================================

[power]
sources.VDD = [
    ["M9", 17.500, 8.500],
    ["M9", 17.500, 12.500],
    ["M9", 17.500, 16.500],
    ["M9", 12.500, 8.500],
    ["M9", 12.500, 12.500],
    ["M9", 12.500, 16.500],
    ["M9", 7.500, 8.500],
    ["M9", 7.500, 12.500],
    ["M9", 7.500, 16.500],
    ["M9", 17.500, 58.500],
    ["M9", 17.500, 62.500],
    ["M9", 17.500, 66.500],
    ["M9", 12.500, 58.500],
    ["M9", 12.500, 62.500],
    ["M9", 12.500, 66.500],
    ["M9", 7.500, 58.500],
    ["M9", 7.500, 62.500],
    ["M9", 7.500, 66.500],
    ["M9", 17.500, 108.500],
    ["M9", 17.500, 112.500],
    ["M9", 17.500, 116.500],
    ["M9", 12.500, 108.500],
    ["M9", 12.500, 112.500],
    ["M9", 12.500, 116.500],
    ["M9", 7.500, 108.500],
    ["M9", 7.500, 112.500],
    ["M9", 7.500, 116.500],
    ["M9", 17.500, 158.500],
    ["M9", 17.500, 162.500],
    ["M9", 17.500, 166.500],
    ["M9", 12.500, 158.500],
    ["M9", 12.500, 162.500],
    ["M9", 12.500, 166.500],
    ["M9", 7.500, 158.500],
    ["M9", 7.500, 162.500],
    ["M9", 7.500, 166.500],
    ["M9", 67.500, 8.500],
    ["M9", 67.500, 12.500],
    ["M9", 67.500, 16.500],
    ["M9", 62.500, 8.500],
    ["M9", 62.500, 12.500],
    ["M9", 62.500, 16.500],
    ["M9", 57.500, 8.500],
    ["M9", 57.500, 12.500],
    ["M9", 57.500, 16.500],
    ["M9", 67.500, 58.500],
    ["M9", 67.500, 62.500],
    ["M9", 67.500, 66.500],
    ["M9", 62.500, 58.500],
    ["M9", 62.500, 62.500],
    ["M9", 62.500, 66.500],
    ["M9", 57.500, 58.500],
    ["M9", 57.500, 62.500],
    ["M9", 57.500, 66.500],
    ["M9", 67.500, 108.500],
    ["M9", 67.500, 112.500],
    ["M9", 67.500, 116.500],
    ["M9", 62.500, 108.500],
    ["M9", 62.500, 112.500],
    ["M9", 62.500, 116.500],
    ["M9", 57.500, 108.500],
    ["M9", 57.500, 112.500],
    ["M9", 57.500, 116.500],
    ["M9", 67.500, 158.500],
    ["M9", 67.500, 162.500],
    ["M9", 67.500, 166.500],
    ["M9", 62.500, 158.500],
    ["M9", 62.500, 162.500],
    ["M9", 62.500, 166.500],
    ["M9", 57.500, 158.500],
    ["M9", 57.500, 162.500],
    ["M9", 57.500, 166.500],
    ["M9", 117.500, 8.500],
    ["M9", 117.500, 12.500],
    ["M9", 117.500, 16.500],
    ["M9", 112.500, 8.500],
    ["M9", 112.500, 12.500],
    ["M9", 112.500, 16.500],
    ["M9", 107.500, 8.500],
    ["M9", 107.500, 12.500],
    ["M9", 107.500, 16.500],
    ["M9", 117.500, 58.500],
    ["M9", 117.500, 62.500],
    ["M9", 117.500, 66.500],
    ["M9", 112.500, 58.500],
    ["M9", 112.500, 62.500],
    ["M9", 112.500, 66.500],
    ["M9", 107.500, 58.500],
    ["M9", 107.500, 62.500],
    ["M9", 107.500, 66.500],
    ["M9", 117.500, 108.500],
    ["M9", 117.500, 112.500],
    ["M9", 117.500, 116.500],
    ["M9", 112.500, 108.500],
    ["M9", 112.500, 112.500],
    ["M9", 112.500, 116.500],
    ["M9", 107.500, 108.500],
    ["M9", 107.500, 112.500],
    ["M9", 107.500, 116.500],
    ["M9", 117.500, 158.500],
    ["M9", 117.500, 162.500],
    ["M9", 117.500, 166.500],
    ["M9", 112.500, 158.500],
    ["M9", 112.500, 162.500],
    ["M9", 112.500, 166.500],
    ["M9", 107.500, 158.500],
    ["M9", 107.500, 162.500],
    ["M9", 107.500, 166.500],
    ["M9", 167.500, 8.500],
    ["M9", 167.500, 12.500],
    ["M9", 167.500, 16.500],
    ["M9", 162.500, 8.500],
    ["M9", 162.500, 12.500],
    ["M9", 162.500, 16.500],
    ["M9", 157.500, 8.500],
    ["M9", 157.500, 12.500],
    ["M9", 157.500, 16.500],
    ["M9", 167.500, 58.500],
    ["M9", 167.500, 62.500],
    ["M9", 167.500, 66.500],
    ["M9", 162.500, 58.500],
    ["M9", 162.500, 62.500],
    ["M9", 162.500, 66.500],
    ["M9", 157.500, 58.500],
    ["M9", 157.500, 62.500],
    ["M9", 157.500, 66.500],
    ["M9", 167.500, 108.500],
    ["M9", 167.500, 112.500],
    ["M9", 167.500, 116.500],
    ["M9", 162.500, 108.500],
    ["M9", 162.500, 112.500],
    ["M9", 162.500, 116.500],
    ["M9", 157.500, 108.500],
    ["M9", 157.500, 112.500],
    ["M9", 157.500, 116.500],
    ["M9", 167.500, 158.500],
    ["M9", 167.500, 162.500],
    ["M9", 167.500, 166.500],
    ["M9", 162.500, 158.500],
    ["M9", 162.500, 162.500],
    ["M9", 162.500, 166.500],
    ["M9", 157.500, 158.500],
    ["M9", 157.500, 162.500],
    ["M9", 157.500, 166.500],
    ["M9", 217.500, 108.500],
    ["M9", 217.500, 112.500],
    ["M9", 217.500, 116.500],
    ["M9", 212.500, 108.500],
    ["M9", 212.500, 112.500],
    ["M9", 212.500, 116.500],
    ["M9", 207.500, 108.500],
    ["M9", 207.500, 112.500],
    ["M9", 207.500, 116.500],
    ["M9", 217.500, 158.500],
    ["M9", 217.500, 162.500],
    ["M9", 217.500, 166.500],
    ["M9", 212.500, 158.500],
    ["M9", 212.500, 162.500],
    ["M9", 212.500, 166.500],
    ["M9", 207.500, 158.500],
    ["M9", 207.500, 162.500],
    ["M9", 207.500, 166.500],
    ["M9", 267.500, 108.500],
    ["M9", 267.500, 112.500],
    ["M9", 267.500, 116.500],
    ["M9", 262.500, 108.500],
    ["M9", 262.500, 112.500],
    ["M9", 262.500, 116.500],
    ["M9", 257.500, 108.500],
    ["M9", 257.500, 112.500],
    ["M9", 257.500, 116.500],
    ["M9", 267.500, 158.500],
    ["M9", 267.500, 162.500],
    ["M9", 267.500, 166.500],
    ["M9", 262.500, 158.500],
    ["M9", 262.500, 162.500],
    ["M9", 262.500, 166.500],
    ["M9", 257.500, 158.500],
    ["M9", 257.500, 162.500],
    ["M9", 257.500, 166.500],
    ["M9", 317.500, 108.500],
    ["M9", 317.500, 112.500],
    ["M9", 317.500, 116.500],
    ["M9", 312.500, 108.500],
    ["M9", 312.500, 112.500],
    ["M9", 312.500, 116.500],
    ["M9", 307.500, 108.500],
    ["M9", 307.500, 112.500],
    ["M9", 307.500, 116.500],
    ["M9", 317.500, 158.500],
    ["M9", 317.500, 162.500],
    ["M9", 317.500, 166.500],
    ["M9", 312.500, 158.500],
    ["M9", 312.500, 162.500],
    ["M9", 312.500, 166.500],
    ["M9", 307.500, 158.500],
    ["M9", 307.500, 162.500],
    ["M9", 307.500, 166.500],
    ["M9", 367.500, 108.500],
    ["M9", 367.500, 112.500],
    ["M9", 367.500, 116.500],
    ["M9", 362.500, 108.500],
    ["M9", 362.500, 112.500],
    ["M9", 362.500, 116.500],
    ["M9", 357.500, 108.500],
    ["M9", 357.500, 112.500],
    ["M9", 357.500, 116.500],
    ["M9", 367.500, 158.500],
    ["M9", 367.500, 162.500],
    ["M9", 367.500, 166.500],
    ["M9", 362.500, 158.500],
    ["M9", 362.500, 162.500],
    ["M9", 362.500, 166.500],
    ["M9", 357.500, 158.500],
    ["M9", 357.500, 162.500],
    ["M9", 357.500, 166.500],
    ["M9", 417.500, 108.500],
    ["M9", 417.500, 112.500],
    ["M9", 417.500, 116.500],
    ["M9", 412.500, 108.500],
    ["M9", 412.500, 112.500],
    ["M9", 412.500, 116.500],
    ["M9", 407.500, 108.500],
    ["M9", 407.500, 112.500],
    ["M9", 407.500, 116.500],
    ["M9", 417.500, 158.500],
    ["M9", 417.500, 162.500],
    ["M9", 417.500, 166.500],
    ["M9", 412.500, 158.500],
    ["M9", 412.500, 162.500],
    ["M9", 412.500, 166.500],
    ["M9", 407.500, 158.500],
    ["M9", 407.500, 162.500],
    ["M9", 407.500, 166.500],
]
sources.VSS = [
    ["M9", 45.000, 33.500],
    ["M9", 45.000, 37.500],
    ["M9", 45.000, 41.500],
    ["M9", 40.000, 33.500],
    ["M9", 40.000, 37.500],
    ["M9", 40.000, 41.500],
    ["M9", 35.000, 33.500],
    ["M9", 35.000, 37.500],
    ["M9", 35.000, 41.500],
    ["M9", 30.000, 33.500],
    ["M9", 30.000, 37.500],
    ["M9", 30.000, 41.500],
    ["M9", 45.000, 83.500],
    ["M9", 45.000, 87.500],
    ["M9", 45.000, 91.500],
    ["M9", 40.000, 83.500],
    ["M9", 40.000, 87.500],
    ["M9", 40.000, 91.500],
    ["M9", 35.000, 83.500],
    ["M9", 35.000, 87.500],
    ["M9", 35.000, 91.500],
    ["M9", 30.000, 83.500],
    ["M9", 30.000, 87.500],
    ["M9", 30.000, 91.500],
    ["M9", 45.000, 133.500],
    ["M9", 45.000, 137.500],
    ["M9", 45.000, 141.500],
    ["M9", 40.000, 133.500],
    ["M9", 40.000, 137.500],
    ["M9", 40.000, 141.500],
    ["M9", 35.000, 133.500],
    ["M9", 35.000, 137.500],
    ["M9", 35.000, 141.500],
    ["M9", 30.000, 133.500],
    ["M9", 30.000, 137.500],
    ["M9", 30.000, 141.500],
    ["M9", 45.000, 183.500],
    ["M9", 45.000, 187.500],
    ["M9", 45.000, 191.500],
    ["M9", 40.000, 183.500],
    ["M9", 40.000, 187.500],
    ["M9", 40.000, 191.500],
    ["M9", 35.000, 183.500],
    ["M9", 35.000, 187.500],
    ["M9", 35.000, 191.500],
    ["M9", 30.000, 183.500],
    ["M9", 30.000, 187.500],
    ["M9", 30.000, 191.500],
    ["M9", 95.000, 33.500],
    ["M9", 95.000, 37.500],
    ["M9", 95.000, 41.500],
    ["M9", 90.000, 33.500],
    ["M9", 90.000, 37.500],
    ["M9", 90.000, 41.500],
    ["M9", 85.000, 33.500],
    ["M9", 85.000, 37.500],
    ["M9", 85.000, 41.500],
    ["M9", 80.000, 33.500],
    ["M9", 80.000, 37.500],
    ["M9", 80.000, 41.500],
    ["M9", 95.000, 83.500],
    ["M9", 95.000, 87.500],
    ["M9", 95.000, 91.500],
    ["M9", 90.000, 83.500],
    ["M9", 90.000, 87.500],
    ["M9", 90.000, 91.500],
    ["M9", 85.000, 83.500],
    ["M9", 85.000, 87.500],
    ["M9", 85.000, 91.500],
    ["M9", 80.000, 83.500],
    ["M9", 80.000, 87.500],
    ["M9", 80.000, 91.500],
    ["M9", 95.000, 133.500],
    ["M9", 95.000, 137.500],
    ["M9", 95.000, 141.500],
    ["M9", 90.000, 133.500],
    ["M9", 90.000, 137.500],
    ["M9", 90.000, 141.500],
    ["M9", 85.000, 133.500],
    ["M9", 85.000, 137.500],
    ["M9", 85.000, 141.500],
    ["M9", 80.000, 133.500],
    ["M9", 80.000, 137.500],
    ["M9", 80.000, 141.500],
    ["M9", 95.000, 183.500],
    ["M9", 95.000, 187.500],
    ["M9", 95.000, 191.500],
    ["M9", 90.000, 183.500],
    ["M9", 90.000, 187.500],
    ["M9", 90.000, 191.500],
    ["M9", 85.000, 183.500],
    ["M9", 85.000, 187.500],
    ["M9", 85.000, 191.500],
    ["M9", 80.000, 183.500],
    ["M9", 80.000, 187.500],
    ["M9", 80.000, 191.500],
    ["M9", 145.000, 33.500],
    ["M9", 145.000, 37.500],
    ["M9", 145.000, 41.500],
    ["M9", 140.000, 33.500],
    ["M9", 140.000, 37.500],
    ["M9", 140.000, 41.500],
    ["M9", 135.000, 33.500],
    ["M9", 135.000, 37.500],
    ["M9", 135.000, 41.500],
    ["M9", 130.000, 33.500],
    ["M9", 130.000, 37.500],
    ["M9", 130.000, 41.500],
    ["M9", 145.000, 83.500],
    ["M9", 145.000, 87.500],
    ["M9", 145.000, 91.500],
    ["M9", 140.000, 83.500],
    ["M9", 140.000, 87.500],
    ["M9", 140.000, 91.500],
    ["M9", 135.000, 83.500],
    ["M9", 135.000, 87.500],
    ["M9", 135.000, 91.500],
    ["M9", 130.000, 83.500],
    ["M9", 130.000, 87.500],
    ["M9", 130.000, 91.500],
    ["M9", 145.000, 133.500],
    ["M9", 145.000, 137.500],
    ["M9", 145.000, 141.500],
    ["M9", 140.000, 133.500],
    ["M9", 140.000, 137.500],
    ["M9", 140.000, 141.500],
    ["M9", 135.000, 133.500],
    ["M9", 135.000, 137.500],
    ["M9", 135.000, 141.500],
    ["M9", 130.000, 133.500],
    ["M9", 130.000, 137.500],
    ["M9", 130.000, 141.500],
    ["M9", 145.000, 183.500],
    ["M9", 145.000, 187.500],
    ["M9", 145.000, 191.500],
    ["M9", 140.000, 183.500],
    ["M9", 140.000, 187.500],
    ["M9", 140.000, 191.500],
    ["M9", 135.000, 183.500],
    ["M9", 135.000, 187.500],
    ["M9", 135.000, 191.500],
    ["M9", 130.000, 183.500],
    ["M9", 130.000, 187.500],
    ["M9", 130.000, 191.500],
    ["M9", 190.000, 33.500],
    ["M9", 190.000, 37.500],
    ["M9", 190.000, 41.500],
    ["M9", 185.000, 33.500],
    ["M9", 185.000, 37.500],
    ["M9", 185.000, 41.500],
    ["M9", 180.000, 33.500],
    ["M9", 180.000, 37.500],
    ["M9", 180.000, 41.500],
    ["M9", 195.000, 87.500],
    ["M9", 195.000, 91.500],
    ["M9", 190.000, 83.500],
    ["M9", 190.000, 87.500],
    ["M9", 190.000, 91.500],
    ["M9", 185.000, 83.500],
    ["M9", 185.000, 87.500],
    ["M9", 185.000, 91.500],
    ["M9", 180.000, 83.500],
    ["M9", 180.000, 87.500],
    ["M9", 180.000, 91.500],
    ["M9", 195.000, 133.500],
    ["M9", 195.000, 137.500],
    ["M9", 195.000, 141.500],
    ["M9", 190.000, 133.500],
    ["M9", 190.000, 137.500],
    ["M9", 190.000, 141.500],
    ["M9", 185.000, 133.500],
    ["M9", 185.000, 137.500],
    ["M9", 185.000, 141.500],
    ["M9", 180.000, 133.500],
    ["M9", 180.000, 137.500],
    ["M9", 180.000, 141.500],
    ["M9", 195.000, 183.500],
    ["M9", 195.000, 187.500],
    ["M9", 195.000, 191.500],
    ["M9", 190.000, 183.500],
    ["M9", 190.000, 187.500],
    ["M9", 190.000, 191.500],
    ["M9", 185.000, 183.500],
    ["M9", 185.000, 187.500],
    ["M9", 185.000, 191.500],
    ["M9", 180.000, 183.500],
    ["M9", 180.000, 187.500],
    ["M9", 180.000, 191.500],
    ["M9", 245.000, 87.500],
    ["M9", 245.000, 91.500],
    ["M9", 240.000, 87.500],
    ["M9", 240.000, 91.500],
    ["M9", 235.000, 87.500],
    ["M9", 235.000, 91.500],
    ["M9", 230.000, 87.500],
    ["M9", 230.000, 91.500],
    ["M9", 245.000, 133.500],
    ["M9", 245.000, 137.500],
    ["M9", 245.000, 141.500],
    ["M9", 240.000, 133.500],
    ["M9", 240.000, 137.500],
    ["M9", 240.000, 141.500],
    ["M9", 235.000, 133.500],
    ["M9", 235.000, 137.500],
    ["M9", 235.000, 141.500],
    ["M9", 230.000, 133.500],
    ["M9", 230.000, 137.500],
    ["M9", 230.000, 141.500],
    ["M9", 245.000, 183.500],
    ["M9", 245.000, 187.500],
    ["M9", 245.000, 191.500],
    ["M9", 240.000, 183.500],
    ["M9", 240.000, 187.500],
    ["M9", 240.000, 191.500],
    ["M9", 235.000, 183.500],
    ["M9", 235.000, 187.500],
    ["M9", 235.000, 191.500],
    ["M9", 230.000, 183.500],
    ["M9", 230.000, 187.500],
    ["M9", 230.000, 191.500],
    ["M9", 295.000, 87.500],
    ["M9", 295.000, 91.500],
    ["M9", 290.000, 87.500],
    ["M9", 290.000, 91.500],
    ["M9", 285.000, 87.500],
    ["M9", 285.000, 91.500],
    ["M9", 280.000, 87.500],
    ["M9", 280.000, 91.500],
    ["M9", 295.000, 133.500],
    ["M9", 295.000, 137.500],
    ["M9", 295.000, 141.500],
    ["M9", 290.000, 133.500],
    ["M9", 290.000, 137.500],
    ["M9", 290.000, 141.500],
    ["M9", 285.000, 133.500],
    ["M9", 285.000, 137.500],
    ["M9", 285.000, 141.500],
    ["M9", 280.000, 133.500],
    ["M9", 280.000, 137.500],
    ["M9", 280.000, 141.500],
    ["M9", 295.000, 183.500],
    ["M9", 295.000, 187.500],
    ["M9", 295.000, 191.500],
    ["M9", 290.000, 183.500],
    ["M9", 290.000, 187.500],
    ["M9", 290.000, 191.500],
    ["M9", 285.000, 183.500],
    ["M9", 285.000, 187.500],
    ["M9", 285.000, 191.500],
    ["M9", 280.000, 183.500],
    ["M9", 280.000, 187.500],
    ["M9", 280.000, 191.500],
    ["M9", 345.000, 87.500],
    ["M9", 345.000, 91.500],
    ["M9", 340.000, 87.500],
    ["M9", 340.000, 91.500],
    ["M9", 335.000, 87.500],
    ["M9", 335.000, 91.500],
    ["M9", 330.000, 87.500],
    ["M9", 330.000, 91.500],
    ["M9", 345.000, 133.500],
    ["M9", 345.000, 137.500],
    ["M9", 345.000, 141.500],
    ["M9", 340.000, 133.500],
    ["M9", 340.000, 137.500],
    ["M9", 340.000, 141.500],
    ["M9", 335.000, 133.500],
    ["M9", 335.000, 137.500],
    ["M9", 335.000, 141.500],
    ["M9", 330.000, 133.500],
    ["M9", 330.000, 137.500],
    ["M9", 330.000, 141.500],
    ["M9", 345.000, 183.500],
    ["M9", 345.000, 187.500],
    ["M9", 345.000, 191.500],
    ["M9", 340.000, 183.500],
    ["M9", 340.000, 187.500],
    ["M9", 340.000, 191.500],
    ["M9", 335.000, 183.500],
    ["M9", 335.000, 187.500],
    ["M9", 335.000, 191.500],
    ["M9", 330.000, 183.500],
    ["M9", 330.000, 187.500],
    ["M9", 330.000, 191.500],
    ["M9", 395.000, 87.500],
    ["M9", 395.000, 91.500],
    ["M9", 390.000, 87.500],
    ["M9", 390.000, 91.500],
    ["M9", 385.000, 87.500],
    ["M9", 385.000, 91.500],
    ["M9", 380.000, 87.500],
    ["M9", 380.000, 91.500],
    ["M9", 395.000, 133.500],
    ["M9", 395.000, 137.500],
    ["M9", 395.000, 141.500],
    ["M9", 390.000, 133.500],
    ["M9", 390.000, 137.500],
    ["M9", 390.000, 141.500],
    ["M9", 385.000, 133.500],
    ["M9", 385.000, 137.500],
    ["M9", 385.000, 141.500],
    ["M9", 380.000, 133.500],
    ["M9", 380.000, 137.500],
    ["M9", 380.000, 141.500],
    ["M9", 395.000, 183.500],
    ["M9", 395.000, 187.500],
    ["M9", 395.000, 191.500],
    ["M9", 390.000, 183.500],
    ["M9", 390.000, 187.500],
    ["M9", 390.000, 191.500],
    ["M9", 385.000, 183.500],
    ["M9", 385.000, 187.500],
    ["M9", 385.000, 191.500],
    ["M9", 380.000, 183.500],
    ["M9", 380.000, 187.500],
    ["M9", 380.000, 191.500],
    ["M9", 440.000, 87.500],
    ["M9", 440.000, 91.500],
    ["M9", 435.000, 87.500],
    ["M9", 435.000, 91.500],
    ["M9", 430.000, 87.500],
    ["M9", 430.000, 91.500],
    ["M9", 440.000, 133.500],
    ["M9", 440.000, 137.500],
    ["M9", 440.000, 141.500],
    ["M9", 435.000, 133.500],
    ["M9", 435.000, 137.500],
    ["M9", 435.000, 141.500],
    ["M9", 430.000, 133.500],
    ["M9", 430.000, 137.500],
    ["M9", 430.000, 141.500],
    ["M9", 440.000, 183.500],
    ["M9", 440.000, 187.500],
    ["M9", 440.000, 191.500],
    ["M9", 435.000, 183.500],
    ["M9", 435.000, 187.500],
    ["M9", 435.000, 191.500],
    ["M9", 430.000, 183.500],
    ["M9", 430.000, 187.500],
    ["M9", 430.000, 191.500],
]
