# Feed points of the top's grid for sign-off's IR drop, written by flow/xbar/pdn.tcl (layer, and x
# and y in um on the net's M9 straps). signoff/xbar_feed_points.toml is this file as committed.
[power]
sources.VDD = [["M9", 51.300, 40.596], ["M9", 51.300, 46.596], ["M9", 51.300, 52.596], ["M9", 51.300, 94.596], ["M9", 51.300, 100.596], ["M9", 51.300, 106.596], ["M9", 51.300, 148.596], ["M9", 51.300, 154.596], ["M9", 51.300, 160.596], ["M9", 51.300, 202.596], ["M9", 51.300, 208.596], ["M9", 51.300, 214.596], ["M9", 51.300, 256.596], ["M9", 51.300, 262.596], ["M9", 51.300, 268.596], ["M9", 51.300, 310.596], ["M9", 51.300, 316.596], ["M9", 51.300, 322.596], ["M9", 51.300, 364.596], ["M9", 51.300, 370.596], ["M9", 51.300, 376.596], ["M9", 105.300, 40.596], ["M9", 105.300, 46.596], ["M9", 105.300, 52.596], ["M9", 105.300, 94.596], ["M9", 105.300, 100.596], ["M9", 105.300, 106.596], ["M9", 105.300, 148.596], ["M9", 105.300, 154.596], ["M9", 105.300, 160.596], ["M9", 105.300, 202.596], ["M9", 105.300, 208.596], ["M9", 105.300, 214.596], ["M9", 105.300, 256.596], ["M9", 105.300, 262.596], ["M9", 105.300, 268.596], ["M9", 105.300, 310.596], ["M9", 105.300, 316.596], ["M9", 105.300, 322.596], ["M9", 105.300, 364.596], ["M9", 105.300, 370.596], ["M9", 105.300, 376.596], ["M9", 159.300, 40.596], ["M9", 159.300, 46.596], ["M9", 159.300, 52.596], ["M9", 159.300, 94.596], ["M9", 159.300, 100.596], ["M9", 159.300, 106.596], ["M9", 159.300, 148.596], ["M9", 159.300, 154.596], ["M9", 159.300, 160.596], ["M9", 159.300, 202.596], ["M9", 159.300, 208.596], ["M9", 159.300, 214.596], ["M9", 159.300, 256.596], ["M9", 159.300, 262.596], ["M9", 159.300, 268.596], ["M9", 159.300, 310.596], ["M9", 159.300, 316.596], ["M9", 159.300, 322.596], ["M9", 159.300, 364.596], ["M9", 159.300, 370.596], ["M9", 159.300, 376.596], ["M9", 213.300, 40.596], ["M9", 213.300, 46.596], ["M9", 213.300, 52.596], ["M9", 213.300, 94.596], ["M9", 213.300, 100.596], ["M9", 213.300, 106.596], ["M9", 213.300, 148.596], ["M9", 213.300, 154.596], ["M9", 213.300, 160.596], ["M9", 213.300, 202.596], ["M9", 213.300, 208.596], ["M9", 213.300, 214.596], ["M9", 213.300, 256.596], ["M9", 213.300, 262.596], ["M9", 213.300, 268.596], ["M9", 213.300, 310.596], ["M9", 213.300, 316.596], ["M9", 213.300, 322.596], ["M9", 213.300, 364.596], ["M9", 213.300, 370.596], ["M9", 213.300, 376.596], ["M9", 267.300, 40.596], ["M9", 267.300, 46.596], ["M9", 267.300, 52.596], ["M9", 267.300, 94.596], ["M9", 267.300, 100.596], ["M9", 267.300, 106.596], ["M9", 267.300, 148.596], ["M9", 267.300, 154.596], ["M9", 267.300, 160.596], ["M9", 267.300, 202.596], ["M9", 267.300, 208.596], ["M9", 267.300, 214.596], ["M9", 267.300, 256.596], ["M9", 267.300, 262.596], ["M9", 267.300, 268.596], ["M9", 267.300, 310.596], ["M9", 267.300, 316.596], ["M9", 267.300, 322.596], ["M9", 267.300, 364.596], ["M9", 267.300, 370.596], ["M9", 267.300, 376.596], ["M9", 321.300, 40.596], ["M9", 321.300, 46.596], ["M9", 321.300, 52.596], ["M9", 321.300, 94.596], ["M9", 321.300, 100.596], ["M9", 321.300, 106.596], ["M9", 321.300, 148.596], ["M9", 321.300, 154.596], ["M9", 321.300, 160.596], ["M9", 321.300, 202.596], ["M9", 321.300, 208.596], ["M9", 321.300, 214.596], ["M9", 321.300, 256.596], ["M9", 321.300, 262.596], ["M9", 321.300, 268.596], ["M9", 321.300, 310.596], ["M9", 321.300, 316.596], ["M9", 321.300, 322.596], ["M9", 321.300, 364.596], ["M9", 321.300, 370.596], ["M9", 321.300, 376.596], ["M9", 375.300, 40.596], ["M9", 375.300, 46.596], ["M9", 375.300, 52.596], ["M9", 375.300, 94.596], ["M9", 375.300, 100.596], ["M9", 375.300, 106.596], ["M9", 375.300, 148.596], ["M9", 375.300, 154.596], ["M9", 375.300, 160.596], ["M9", 375.300, 202.596], ["M9", 375.300, 208.596], ["M9", 375.300, 214.596], ["M9", 375.300, 256.596], ["M9", 375.300, 262.596], ["M9", 375.300, 268.596], ["M9", 375.300, 310.596], ["M9", 375.300, 316.596], ["M9", 375.300, 322.596], ["M9", 375.300, 364.596], ["M9", 375.300, 370.596], ["M9", 375.300, 376.596]]
sources.VSS = [["M9", 78.300, 67.596], ["M9", 78.300, 73.596], ["M9", 78.300, 79.596], ["M9", 78.300, 121.596], ["M9", 78.300, 127.596], ["M9", 78.300, 133.596], ["M9", 78.300, 175.596], ["M9", 78.300, 181.596], ["M9", 78.300, 187.596], ["M9", 78.300, 229.596], ["M9", 78.300, 235.596], ["M9", 78.300, 241.596], ["M9", 78.300, 283.596], ["M9", 78.300, 289.596], ["M9", 78.300, 295.596], ["M9", 78.300, 337.596], ["M9", 78.300, 343.596], ["M9", 78.300, 349.596], ["M9", 78.300, 391.596], ["M9", 78.300, 397.596], ["M9", 78.300, 403.596], ["M9", 132.300, 67.596], ["M9", 132.300, 73.596], ["M9", 132.300, 79.596], ["M9", 132.300, 121.596], ["M9", 132.300, 127.596], ["M9", 132.300, 133.596], ["M9", 132.300, 175.596], ["M9", 132.300, 181.596], ["M9", 132.300, 187.596], ["M9", 132.300, 229.596], ["M9", 132.300, 235.596], ["M9", 132.300, 241.596], ["M9", 132.300, 283.596], ["M9", 132.300, 289.596], ["M9", 132.300, 295.596], ["M9", 132.300, 337.596], ["M9", 132.300, 343.596], ["M9", 132.300, 349.596], ["M9", 132.300, 391.596], ["M9", 132.300, 397.596], ["M9", 132.300, 403.596], ["M9", 186.300, 67.596], ["M9", 186.300, 73.596], ["M9", 186.300, 79.596], ["M9", 186.300, 121.596], ["M9", 186.300, 127.596], ["M9", 186.300, 133.596], ["M9", 186.300, 175.596], ["M9", 186.300, 181.596], ["M9", 186.300, 187.596], ["M9", 186.300, 229.596], ["M9", 186.300, 235.596], ["M9", 186.300, 241.596], ["M9", 186.300, 283.596], ["M9", 186.300, 289.596], ["M9", 186.300, 295.596], ["M9", 186.300, 337.596], ["M9", 186.300, 343.596], ["M9", 186.300, 349.596], ["M9", 186.300, 391.596], ["M9", 186.300, 397.596], ["M9", 186.300, 403.596], ["M9", 240.300, 67.596], ["M9", 240.300, 73.596], ["M9", 240.300, 79.596], ["M9", 240.300, 121.596], ["M9", 240.300, 127.596], ["M9", 240.300, 133.596], ["M9", 240.300, 175.596], ["M9", 240.300, 181.596], ["M9", 240.300, 187.596], ["M9", 240.300, 229.596], ["M9", 240.300, 235.596], ["M9", 240.300, 241.596], ["M9", 240.300, 283.596], ["M9", 240.300, 289.596], ["M9", 240.300, 295.596], ["M9", 240.300, 337.596], ["M9", 240.300, 343.596], ["M9", 240.300, 349.596], ["M9", 240.300, 391.596], ["M9", 240.300, 397.596], ["M9", 240.300, 403.596], ["M9", 294.300, 67.596], ["M9", 294.300, 73.596], ["M9", 294.300, 79.596], ["M9", 294.300, 121.596], ["M9", 294.300, 127.596], ["M9", 294.300, 133.596], ["M9", 294.300, 175.596], ["M9", 294.300, 181.596], ["M9", 294.300, 187.596], ["M9", 294.300, 229.596], ["M9", 294.300, 235.596], ["M9", 294.300, 241.596], ["M9", 294.300, 283.596], ["M9", 294.300, 289.596], ["M9", 294.300, 295.596], ["M9", 294.300, 337.596], ["M9", 294.300, 343.596], ["M9", 294.300, 349.596], ["M9", 294.300, 391.596], ["M9", 294.300, 397.596], ["M9", 294.300, 403.596], ["M9", 348.300, 67.596], ["M9", 348.300, 73.596], ["M9", 348.300, 79.596], ["M9", 348.300, 121.596], ["M9", 348.300, 127.596], ["M9", 348.300, 133.596], ["M9", 348.300, 175.596], ["M9", 348.300, 181.596], ["M9", 348.300, 187.596], ["M9", 348.300, 229.596], ["M9", 348.300, 235.596], ["M9", 348.300, 241.596], ["M9", 348.300, 283.596], ["M9", 348.300, 289.596], ["M9", 348.300, 295.596], ["M9", 348.300, 337.596], ["M9", 348.300, 343.596], ["M9", 348.300, 349.596], ["M9", 348.300, 391.596], ["M9", 348.300, 397.596], ["M9", 348.300, 403.596], ["M9", 402.300, 67.596], ["M9", 402.300, 73.596], ["M9", 402.300, 79.596], ["M9", 402.300, 121.596], ["M9", 402.300, 127.596], ["M9", 402.300, 133.596], ["M9", 402.300, 175.596], ["M9", 402.300, 181.596], ["M9", 402.300, 187.596], ["M9", 402.300, 229.596], ["M9", 402.300, 235.596], ["M9", 402.300, 241.596], ["M9", 402.300, 283.596], ["M9", 402.300, 289.596], ["M9", 402.300, 295.596], ["M9", 402.300, 337.596], ["M9", 402.300, 343.596], ["M9", 402.300, 349.596], ["M9", 402.300, 391.596], ["M9", 402.300, 397.596], ["M9", 402.300, 403.596]]
