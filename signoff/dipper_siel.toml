# Top level sign-off configuration

include = "signoff/dipper_siel.limits.toml"
design = "designs/dipper_siel.json"

# The constraint audit of the top times each of its 689 ports against both clocks, which took
# over the default hour in the first whole run, 169 minutes in the run on 313fbec and did not
# finish within the 180 minutes of patience 3 in the run on 8c97f31, while other jobs shared the
# machine for part of it. Patience 5 gives it 300 minutes.
patience = 5

# bump feed points: begin
# Written by scripts/bump_sources.py from build/dipper_siel/final.def: a 16 um pad on each bump of a
# rail's 40 um array, on a crossing of the rail's M8 and M9 straps (a pair of straps
# counts as one), fed at points along each M9 strap under the pad. Run 'make bump-sources'
# after the top grid changes.
power.sources.VDD = [["M9", 31.080, 23.080], ["M9", 31.080, 27.080], ["M9", 31.080, 31.080], ["M9", 31.080, 35.080], ["M9", 31.080, 39.080], ["M9", 31.080, 63.080], ["M9", 31.080, 67.080], ["M9", 31.080, 71.080], ["M9", 31.080, 75.080], ["M9", 31.080, 79.080], ["M9", 31.080, 103.080], ["M9", 31.080, 107.080], ["M9", 31.080, 111.080], ["M9", 31.080, 115.080], ["M9", 31.080, 119.080], ["M9", 31.080, 143.080], ["M9", 31.080, 147.080], ["M9", 31.080, 151.080], ["M9", 31.080, 155.080], ["M9", 31.080, 159.080], ["M9", 31.080, 183.080], ["M9", 31.080, 187.080], ["M9", 31.080, 191.080], ["M9", 31.080, 195.080], ["M9", 31.080, 199.080], ["M9", 31.080, 223.080], ["M9", 31.080, 227.080], ["M9", 31.080, 231.080], ["M9", 31.080, 235.080], ["M9", 31.080, 239.080], ["M9", 31.080, 263.080], ["M9", 31.080, 267.080], ["M9", 31.080, 271.080], ["M9", 31.080, 275.080], ["M9", 31.080, 279.080], ["M9", 31.080, 303.080], ["M9", 31.080, 307.080], ["M9", 31.080, 311.080], ["M9", 31.080, 315.080], ["M9", 31.080, 319.080], ["M9", 31.080, 343.080], ["M9", 31.080, 347.080], ["M9", 31.080, 351.080], ["M9", 31.080, 355.080], ["M9", 31.080, 359.080], ["M9", 31.080, 383.080], ["M9", 31.080, 387.080], ["M9", 31.080, 391.080], ["M9", 31.080, 395.080], ["M9", 31.080, 399.080], ["M9", 71.080, 23.080], ["M9", 71.080, 27.080], ["M9", 71.080, 31.080], ["M9", 71.080, 35.080], ["M9", 71.080, 39.080], ["M9", 71.080, 63.080], ["M9", 71.080, 67.080], ["M9", 71.080, 71.080], ["M9", 71.080, 75.080], ["M9", 71.080, 79.080], ["M9", 71.080, 103.080], ["M9", 71.080, 107.080], ["M9", 71.080, 111.080], ["M9", 71.080, 115.080], ["M9", 71.080, 119.080], ["M9", 71.080, 143.080], ["M9", 71.080, 147.080], ["M9", 71.080, 151.080], ["M9", 71.080, 155.080], ["M9", 71.080, 159.080], ["M9", 71.080, 183.080], ["M9", 71.080, 187.080], ["M9", 71.080, 191.080], ["M9", 71.080, 195.080], ["M9", 71.080, 199.080], ["M9", 71.080, 223.080], ["M9", 71.080, 227.080], ["M9", 71.080, 231.080], ["M9", 71.080, 235.080], ["M9", 71.080, 239.080], ["M9", 71.080, 263.080], ["M9", 71.080, 267.080], ["M9", 71.080, 271.080], ["M9", 71.080, 275.080], ["M9", 71.080, 279.080], ["M9", 71.080, 303.080], ["M9", 71.080, 307.080], ["M9", 71.080, 311.080], ["M9", 71.080, 315.080], ["M9", 71.080, 319.080], ["M9", 71.080, 343.080], ["M9", 71.080, 347.080], ["M9", 71.080, 351.080], ["M9", 71.080, 355.080], ["M9", 71.080, 359.080], ["M9", 71.080, 383.080], ["M9", 71.080, 387.080], ["M9", 71.080, 391.080], ["M9", 71.080, 395.080], ["M9", 71.080, 399.080], ["M9", 111.080, 23.080], ["M9", 111.080, 27.080], ["M9", 111.080, 31.080], ["M9", 111.080, 35.080], ["M9", 111.080, 39.080], ["M9", 111.080, 63.080], ["M9", 111.080, 67.080], ["M9", 111.080, 71.080], ["M9", 111.080, 75.080], ["M9", 111.080, 79.080], ["M9", 111.080, 103.080], ["M9", 111.080, 107.080], ["M9", 111.080, 111.080], ["M9", 111.080, 115.080], ["M9", 111.080, 119.080], ["M9", 111.080, 143.080], ["M9", 111.080, 147.080], ["M9", 111.080, 151.080], ["M9", 111.080, 155.080], ["M9", 111.080, 159.080], ["M9", 111.080, 183.080], ["M9", 111.080, 187.080], ["M9", 111.080, 191.080], ["M9", 111.080, 195.080], ["M9", 111.080, 199.080], ["M9", 111.080, 223.080], ["M9", 111.080, 227.080], ["M9", 111.080, 231.080], ["M9", 111.080, 235.080], ["M9", 111.080, 239.080], ["M9", 111.080, 263.080], ["M9", 111.080, 267.080], ["M9", 111.080, 271.080], ["M9", 111.080, 275.080], ["M9", 111.080, 279.080], ["M9", 111.080, 303.080], ["M9", 111.080, 307.080], ["M9", 111.080, 311.080], ["M9", 111.080, 315.080], ["M9", 111.080, 319.080], ["M9", 111.080, 343.080], ["M9", 111.080, 347.080], ["M9", 111.080, 351.080], ["M9", 111.080, 355.080], ["M9", 111.080, 359.080], ["M9", 111.080, 383.080], ["M9", 111.080, 387.080], ["M9", 111.080, 391.080], ["M9", 111.080, 395.080], ["M9", 111.080, 399.080], ["M9", 151.080, 23.080], ["M9", 151.080, 27.080], ["M9", 151.080, 31.080], ["M9", 151.080, 35.080], ["M9", 151.080, 39.080], ["M9", 151.080, 63.080], ["M9", 151.080, 67.080], ["M9", 151.080, 71.080], ["M9", 151.080, 75.080], ["M9", 151.080, 79.080], ["M9", 151.080, 103.080], ["M9", 151.080, 107.080], ["M9", 151.080, 111.080], ["M9", 151.080, 115.080], ["M9", 151.080, 119.080], ["M9", 151.080, 143.080], ["M9", 151.080, 147.080], ["M9", 151.080, 151.080], ["M9", 151.080, 155.080], ["M9", 151.080, 159.080], ["M9", 151.080, 183.080], ["M9", 151.080, 187.080], ["M9", 151.080, 191.080], ["M9", 151.080, 195.080], ["M9", 151.080, 199.080], ["M9", 151.080, 223.080], ["M9", 151.080, 227.080], ["M9", 151.080, 231.080], ["M9", 151.080, 235.080], ["M9", 151.080, 239.080], ["M9", 151.080, 263.080], ["M9", 151.080, 267.080], ["M9", 151.080, 271.080], ["M9", 151.080, 275.080], ["M9", 151.080, 279.080], ["M9", 151.080, 303.080], ["M9", 151.080, 307.080], ["M9", 151.080, 311.080], ["M9", 151.080, 315.080], ["M9", 151.080, 319.080], ["M9", 151.080, 343.080], ["M9", 151.080, 347.080], ["M9", 151.080, 351.080], ["M9", 151.080, 355.080], ["M9", 151.080, 359.080], ["M9", 151.080, 383.080], ["M9", 151.080, 387.080], ["M9", 151.080, 391.080], ["M9", 151.080, 395.080], ["M9", 151.080, 399.080], ["M9", 191.080, 23.080], ["M9", 191.080, 27.080], ["M9", 191.080, 31.080], ["M9", 191.080, 35.080], ["M9", 191.080, 39.080], ["M9", 191.080, 63.080], ["M9", 191.080, 67.080], ["M9", 191.080, 71.080], ["M9", 191.080, 75.080], ["M9", 191.080, 79.080], ["M9", 191.080, 103.080], ["M9", 191.080, 107.080], ["M9", 191.080, 111.080], ["M9", 191.080, 115.080], ["M9", 191.080, 119.080], ["M9", 191.080, 143.080], ["M9", 191.080, 147.080], ["M9", 191.080, 151.080], ["M9", 191.080, 155.080], ["M9", 191.080, 159.080], ["M9", 191.080, 183.080], ["M9", 191.080, 187.080], ["M9", 191.080, 191.080], ["M9", 191.080, 195.080], ["M9", 191.080, 199.080], ["M9", 191.080, 223.080], ["M9", 191.080, 227.080], ["M9", 191.080, 231.080], ["M9", 191.080, 235.080], ["M9", 191.080, 239.080], ["M9", 191.080, 263.080], ["M9", 191.080, 267.080], ["M9", 191.080, 271.080], ["M9", 191.080, 275.080], ["M9", 191.080, 279.080], ["M9", 191.080, 303.080], ["M9", 191.080, 307.080], ["M9", 191.080, 311.080], ["M9", 191.080, 315.080], ["M9", 191.080, 319.080], ["M9", 191.080, 343.080], ["M9", 191.080, 347.080], ["M9", 191.080, 351.080], ["M9", 191.080, 355.080], ["M9", 191.080, 359.080], ["M9", 191.080, 383.080], ["M9", 191.080, 387.080], ["M9", 191.080, 391.080], ["M9", 191.080, 395.080], ["M9", 191.080, 399.080], ["M9", 231.080, 23.080], ["M9", 231.080, 27.080], ["M9", 231.080, 31.080], ["M9", 231.080, 35.080], ["M9", 231.080, 39.080], ["M9", 231.080, 63.080], ["M9", 231.080, 67.080], ["M9", 231.080, 71.080], ["M9", 231.080, 75.080], ["M9", 231.080, 79.080], ["M9", 231.080, 103.080], ["M9", 231.080, 107.080], ["M9", 231.080, 111.080], ["M9", 231.080, 115.080], ["M9", 231.080, 119.080], ["M9", 231.080, 143.080], ["M9", 231.080, 147.080], ["M9", 231.080, 151.080], ["M9", 231.080, 155.080], ["M9", 231.080, 159.080], ["M9", 231.080, 183.080], ["M9", 231.080, 187.080], ["M9", 231.080, 191.080], ["M9", 231.080, 195.080], ["M9", 231.080, 199.080], ["M9", 231.080, 223.080], ["M9", 231.080, 227.080], ["M9", 231.080, 231.080], ["M9", 231.080, 235.080], ["M9", 231.080, 239.080], ["M9", 231.080, 263.080], ["M9", 231.080, 267.080], ["M9", 231.080, 271.080], ["M9", 231.080, 275.080], ["M9", 231.080, 279.080], ["M9", 231.080, 303.080], ["M9", 231.080, 307.080], ["M9", 231.080, 311.080], ["M9", 231.080, 315.080], ["M9", 231.080, 319.080], ["M9", 231.080, 343.080], ["M9", 231.080, 347.080], ["M9", 231.080, 351.080], ["M9", 231.080, 355.080], ["M9", 231.080, 359.080], ["M9", 231.080, 383.080], ["M9", 231.080, 387.080], ["M9", 231.080, 391.080], ["M9", 231.080, 395.080], ["M9", 231.080, 399.080], ["M9", 271.080, 23.080], ["M9", 271.080, 27.080], ["M9", 271.080, 31.080], ["M9", 271.080, 35.080], ["M9", 271.080, 39.080], ["M9", 271.080, 63.080], ["M9", 271.080, 67.080], ["M9", 271.080, 71.080], ["M9", 271.080, 75.080], ["M9", 271.080, 79.080], ["M9", 271.080, 103.080], ["M9", 271.080, 107.080], ["M9", 271.080, 111.080], ["M9", 271.080, 115.080], ["M9", 271.080, 119.080], ["M9", 271.080, 143.080], ["M9", 271.080, 147.080], ["M9", 271.080, 151.080], ["M9", 271.080, 155.080], ["M9", 271.080, 159.080], ["M9", 271.080, 183.080], ["M9", 271.080, 187.080], ["M9", 271.080, 191.080], ["M9", 271.080, 195.080], ["M9", 271.080, 199.080], ["M9", 271.080, 223.080], ["M9", 271.080, 227.080], ["M9", 271.080, 231.080], ["M9", 271.080, 235.080], ["M9", 271.080, 239.080], ["M9", 271.080, 263.080], ["M9", 271.080, 267.080], ["M9", 271.080, 271.080], ["M9", 271.080, 275.080], ["M9", 271.080, 279.080], ["M9", 271.080, 303.080], ["M9", 271.080, 307.080], ["M9", 271.080, 311.080], ["M9", 271.080, 315.080], ["M9", 271.080, 319.080], ["M9", 271.080, 343.080], ["M9", 271.080, 347.080], ["M9", 271.080, 351.080], ["M9", 271.080, 355.080], ["M9", 271.080, 359.080], ["M9", 271.080, 383.080], ["M9", 271.080, 387.080], ["M9", 271.080, 391.080], ["M9", 271.080, 395.080], ["M9", 271.080, 399.080], ["M9", 311.080, 23.080], ["M9", 311.080, 27.080], ["M9", 311.080, 31.080], ["M9", 311.080, 35.080], ["M9", 311.080, 39.080], ["M9", 311.080, 63.080], ["M9", 311.080, 67.080], ["M9", 311.080, 71.080], ["M9", 311.080, 75.080], ["M9", 311.080, 79.080], ["M9", 311.080, 103.080], ["M9", 311.080, 107.080], ["M9", 311.080, 111.080], ["M9", 311.080, 115.080], ["M9", 311.080, 119.080], ["M9", 311.080, 143.080], ["M9", 311.080, 147.080], ["M9", 311.080, 151.080], ["M9", 311.080, 155.080], ["M9", 311.080, 159.080], ["M9", 311.080, 183.080], ["M9", 311.080, 187.080], ["M9", 311.080, 191.080], ["M9", 311.080, 195.080], ["M9", 311.080, 199.080], ["M9", 311.080, 223.080], ["M9", 311.080, 227.080], ["M9", 311.080, 231.080], ["M9", 311.080, 235.080], ["M9", 311.080, 239.080], ["M9", 311.080, 263.080], ["M9", 311.080, 267.080], ["M9", 311.080, 271.080], ["M9", 311.080, 275.080], ["M9", 311.080, 279.080], ["M9", 311.080, 303.080], ["M9", 311.080, 307.080], ["M9", 311.080, 311.080], ["M9", 311.080, 315.080], ["M9", 311.080, 319.080], ["M9", 311.080, 343.080], ["M9", 311.080, 347.080], ["M9", 311.080, 351.080], ["M9", 311.080, 355.080], ["M9", 311.080, 359.080], ["M9", 311.080, 383.080], ["M9", 311.080, 387.080], ["M9", 311.080, 391.080], ["M9", 311.080, 395.080], ["M9", 311.080, 399.080], ["M9", 351.080, 223.080], ["M9", 351.080, 227.080], ["M9", 351.080, 231.080], ["M9", 351.080, 235.080], ["M9", 351.080, 239.080], ["M9", 351.080, 263.080], ["M9", 351.080, 267.080], ["M9", 351.080, 271.080], ["M9", 351.080, 275.080], ["M9", 351.080, 279.080], ["M9", 351.080, 303.080], ["M9", 351.080, 307.080], ["M9", 351.080, 311.080], ["M9", 351.080, 315.080], ["M9", 351.080, 319.080], ["M9", 351.080, 343.080], ["M9", 351.080, 347.080], ["M9", 351.080, 351.080], ["M9", 351.080, 355.080], ["M9", 351.080, 359.080], ["M9", 351.080, 383.080], ["M9", 351.080, 387.080], ["M9", 351.080, 391.080], ["M9", 351.080, 395.080], ["M9", 351.080, 399.080], ["M9", 391.080, 223.080], ["M9", 391.080, 227.080], ["M9", 391.080, 231.080], ["M9", 391.080, 235.080], ["M9", 391.080, 239.080], ["M9", 391.080, 263.080], ["M9", 391.080, 267.080], ["M9", 391.080, 271.080], ["M9", 391.080, 275.080], ["M9", 391.080, 279.080], ["M9", 391.080, 303.080], ["M9", 391.080, 307.080], ["M9", 391.080, 311.080], ["M9", 391.080, 315.080], ["M9", 391.080, 319.080], ["M9", 391.080, 343.080], ["M9", 391.080, 347.080], ["M9", 391.080, 351.080], ["M9", 391.080, 355.080], ["M9", 391.080, 359.080], ["M9", 391.080, 383.080], ["M9", 391.080, 387.080], ["M9", 391.080, 391.080], ["M9", 391.080, 395.080], ["M9", 391.080, 399.080], ["M9", 431.080, 223.080], ["M9", 431.080, 227.080], ["M9", 431.080, 231.080], ["M9", 431.080, 235.080], ["M9", 431.080, 239.080], ["M9", 431.080, 263.080], ["M9", 431.080, 267.080], ["M9", 431.080, 271.080], ["M9", 431.080, 275.080], ["M9", 431.080, 279.080], ["M9", 431.080, 303.080], ["M9", 431.080, 307.080], ["M9", 431.080, 311.080], ["M9", 431.080, 315.080], ["M9", 431.080, 319.080], ["M9", 431.080, 343.080], ["M9", 431.080, 347.080], ["M9", 431.080, 351.080], ["M9", 431.080, 355.080], ["M9", 431.080, 359.080], ["M9", 431.080, 383.080], ["M9", 431.080, 387.080], ["M9", 431.080, 391.080], ["M9", 431.080, 395.080], ["M9", 431.080, 399.080], ["M9", 471.080, 223.080], ["M9", 471.080, 227.080], ["M9", 471.080, 231.080], ["M9", 471.080, 235.080], ["M9", 471.080, 239.080], ["M9", 471.080, 263.080], ["M9", 471.080, 267.080], ["M9", 471.080, 271.080], ["M9", 471.080, 275.080], ["M9", 471.080, 279.080], ["M9", 471.080, 303.080], ["M9", 471.080, 307.080], ["M9", 471.080, 311.080], ["M9", 471.080, 315.080], ["M9", 471.080, 319.080], ["M9", 471.080, 343.080], ["M9", 471.080, 347.080], ["M9", 471.080, 351.080], ["M9", 471.080, 355.080], ["M9", 471.080, 359.080], ["M9", 471.080, 383.080], ["M9", 471.080, 387.080], ["M9", 471.080, 391.080], ["M9", 471.080, 395.080], ["M9", 471.080, 399.080], ["M9", 511.080, 223.080], ["M9", 511.080, 227.080], ["M9", 511.080, 231.080], ["M9", 511.080, 235.080], ["M9", 511.080, 239.080], ["M9", 511.080, 263.080], ["M9", 511.080, 267.080], ["M9", 511.080, 271.080], ["M9", 511.080, 275.080], ["M9", 511.080, 279.080], ["M9", 511.080, 303.080], ["M9", 511.080, 307.080], ["M9", 511.080, 311.080], ["M9", 511.080, 315.080], ["M9", 511.080, 319.080], ["M9", 511.080, 343.080], ["M9", 511.080, 347.080], ["M9", 511.080, 351.080], ["M9", 511.080, 355.080], ["M9", 511.080, 359.080], ["M9", 511.080, 383.080], ["M9", 511.080, 387.080], ["M9", 511.080, 391.080], ["M9", 511.080, 395.080], ["M9", 511.080, 399.080], ["M9", 551.080, 223.080], ["M9", 551.080, 227.080], ["M9", 551.080, 231.080], ["M9", 551.080, 235.080], ["M9", 551.080, 239.080], ["M9", 551.080, 263.080], ["M9", 551.080, 267.080], ["M9", 551.080, 271.080], ["M9", 551.080, 275.080], ["M9", 551.080, 279.080], ["M9", 551.080, 303.080], ["M9", 551.080, 307.080], ["M9", 551.080, 311.080], ["M9", 551.080, 315.080], ["M9", 551.080, 319.080], ["M9", 551.080, 343.080], ["M9", 551.080, 347.080], ["M9", 551.080, 351.080], ["M9", 551.080, 355.080], ["M9", 551.080, 359.080], ["M9", 551.080, 383.080], ["M9", 551.080, 387.080], ["M9", 551.080, 391.080], ["M9", 551.080, 395.080], ["M9", 551.080, 399.080], ["M9", 591.080, 223.080], ["M9", 591.080, 227.080], ["M9", 591.080, 231.080], ["M9", 591.080, 235.080], ["M9", 591.080, 239.080], ["M9", 591.080, 263.080], ["M9", 591.080, 267.080], ["M9", 591.080, 271.080], ["M9", 591.080, 275.080], ["M9", 591.080, 279.080], ["M9", 591.080, 303.080], ["M9", 591.080, 307.080], ["M9", 591.080, 311.080], ["M9", 591.080, 315.080], ["M9", 591.080, 319.080], ["M9", 591.080, 343.080], ["M9", 591.080, 347.080], ["M9", 591.080, 351.080], ["M9", 591.080, 355.080], ["M9", 591.080, 359.080], ["M9", 591.080, 383.080], ["M9", 591.080, 387.080], ["M9", 591.080, 391.080], ["M9", 591.080, 395.080], ["M9", 591.080, 399.080]]
power.sources.VSS = [["M9", 11.080, 3.080], ["M9", 11.080, 7.080], ["M9", 11.080, 11.080], ["M9", 11.080, 15.080], ["M9", 11.080, 19.080], ["M9", 11.080, 43.080], ["M9", 11.080, 47.080], ["M9", 11.080, 51.080], ["M9", 11.080, 55.080], ["M9", 11.080, 59.080], ["M9", 11.080, 83.080], ["M9", 11.080, 87.080], ["M9", 11.080, 91.080], ["M9", 11.080, 95.080], ["M9", 11.080, 99.080], ["M9", 11.080, 123.080], ["M9", 11.080, 127.080], ["M9", 11.080, 131.080], ["M9", 11.080, 135.080], ["M9", 11.080, 139.080], ["M9", 11.080, 163.080], ["M9", 11.080, 167.080], ["M9", 11.080, 171.080], ["M9", 11.080, 175.080], ["M9", 11.080, 179.080], ["M9", 11.080, 203.080], ["M9", 11.080, 207.080], ["M9", 11.080, 211.080], ["M9", 11.080, 215.080], ["M9", 11.080, 219.080], ["M9", 11.080, 243.080], ["M9", 11.080, 247.080], ["M9", 11.080, 251.080], ["M9", 11.080, 255.080], ["M9", 11.080, 259.080], ["M9", 11.080, 283.080], ["M9", 11.080, 287.080], ["M9", 11.080, 291.080], ["M9", 11.080, 295.080], ["M9", 11.080, 299.080], ["M9", 11.080, 323.080], ["M9", 11.080, 327.080], ["M9", 11.080, 331.080], ["M9", 11.080, 335.080], ["M9", 11.080, 339.080], ["M9", 11.080, 363.080], ["M9", 11.080, 367.080], ["M9", 11.080, 371.080], ["M9", 11.080, 375.080], ["M9", 11.080, 379.080], ["M9", 11.080, 403.080], ["M9", 11.080, 407.080], ["M9", 11.080, 411.080], ["M9", 11.080, 415.080], ["M9", 11.080, 419.080], ["M9", 51.080, 3.080], ["M9", 51.080, 7.080], ["M9", 51.080, 11.080], ["M9", 51.080, 15.080], ["M9", 51.080, 19.080], ["M9", 51.080, 43.080], ["M9", 51.080, 47.080], ["M9", 51.080, 51.080], ["M9", 51.080, 55.080], ["M9", 51.080, 59.080], ["M9", 51.080, 83.080], ["M9", 51.080, 87.080], ["M9", 51.080, 91.080], ["M9", 51.080, 95.080], ["M9", 51.080, 99.080], ["M9", 51.080, 123.080], ["M9", 51.080, 127.080], ["M9", 51.080, 131.080], ["M9", 51.080, 135.080], ["M9", 51.080, 139.080], ["M9", 51.080, 163.080], ["M9", 51.080, 167.080], ["M9", 51.080, 171.080], ["M9", 51.080, 175.080], ["M9", 51.080, 179.080], ["M9", 51.080, 203.080], ["M9", 51.080, 207.080], ["M9", 51.080, 211.080], ["M9", 51.080, 215.080], ["M9", 51.080, 219.080], ["M9", 51.080, 243.080], ["M9", 51.080, 247.080], ["M9", 51.080, 251.080], ["M9", 51.080, 255.080], ["M9", 51.080, 259.080], ["M9", 51.080, 283.080], ["M9", 51.080, 287.080], ["M9", 51.080, 291.080], ["M9", 51.080, 295.080], ["M9", 51.080, 299.080], ["M9", 51.080, 323.080], ["M9", 51.080, 327.080], ["M9", 51.080, 331.080], ["M9", 51.080, 335.080], ["M9", 51.080, 339.080], ["M9", 51.080, 363.080], ["M9", 51.080, 367.080], ["M9", 51.080, 371.080], ["M9", 51.080, 375.080], ["M9", 51.080, 379.080], ["M9", 51.080, 403.080], ["M9", 51.080, 407.080], ["M9", 51.080, 411.080], ["M9", 51.080, 415.080], ["M9", 51.080, 419.080], ["M9", 91.080, 3.080], ["M9", 91.080, 7.080], ["M9", 91.080, 11.080], ["M9", 91.080, 15.080], ["M9", 91.080, 19.080], ["M9", 91.080, 43.080], ["M9", 91.080, 47.080], ["M9", 91.080, 51.080], ["M9", 91.080, 55.080], ["M9", 91.080, 59.080], ["M9", 91.080, 83.080], ["M9", 91.080, 87.080], ["M9", 91.080, 91.080], ["M9", 91.080, 95.080], ["M9", 91.080, 99.080], ["M9", 91.080, 123.080], ["M9", 91.080, 127.080], ["M9", 91.080, 131.080], ["M9", 91.080, 135.080], ["M9", 91.080, 139.080], ["M9", 91.080, 163.080], ["M9", 91.080, 167.080], ["M9", 91.080, 171.080], ["M9", 91.080, 175.080], ["M9", 91.080, 179.080], ["M9", 91.080, 203.080], ["M9", 91.080, 207.080], ["M9", 91.080, 211.080], ["M9", 91.080, 215.080], ["M9", 91.080, 219.080], ["M9", 91.080, 243.080], ["M9", 91.080, 247.080], ["M9", 91.080, 251.080], ["M9", 91.080, 255.080], ["M9", 91.080, 259.080], ["M9", 91.080, 283.080], ["M9", 91.080, 287.080], ["M9", 91.080, 291.080], ["M9", 91.080, 295.080], ["M9", 91.080, 299.080], ["M9", 91.080, 323.080], ["M9", 91.080, 327.080], ["M9", 91.080, 331.080], ["M9", 91.080, 335.080], ["M9", 91.080, 339.080], ["M9", 91.080, 363.080], ["M9", 91.080, 367.080], ["M9", 91.080, 371.080], ["M9", 91.080, 375.080], ["M9", 91.080, 379.080], ["M9", 91.080, 403.080], ["M9", 91.080, 407.080], ["M9", 91.080, 411.080], ["M9", 91.080, 415.080], ["M9", 91.080, 419.080], ["M9", 131.080, 3.080], ["M9", 131.080, 7.080], ["M9", 131.080, 11.080], ["M9", 131.080, 15.080], ["M9", 131.080, 19.080], ["M9", 131.080, 43.080], ["M9", 131.080, 47.080], ["M9", 131.080, 51.080], ["M9", 131.080, 55.080], ["M9", 131.080, 59.080], ["M9", 131.080, 83.080], ["M9", 131.080, 87.080], ["M9", 131.080, 91.080], ["M9", 131.080, 95.080], ["M9", 131.080, 99.080], ["M9", 131.080, 123.080], ["M9", 131.080, 127.080], ["M9", 131.080, 131.080], ["M9", 131.080, 135.080], ["M9", 131.080, 139.080], ["M9", 131.080, 163.080], ["M9", 131.080, 167.080], ["M9", 131.080, 171.080], ["M9", 131.080, 175.080], ["M9", 131.080, 179.080], ["M9", 131.080, 203.080], ["M9", 131.080, 207.080], ["M9", 131.080, 211.080], ["M9", 131.080, 215.080], ["M9", 131.080, 219.080], ["M9", 131.080, 243.080], ["M9", 131.080, 247.080], ["M9", 131.080, 251.080], ["M9", 131.080, 255.080], ["M9", 131.080, 259.080], ["M9", 131.080, 283.080], ["M9", 131.080, 287.080], ["M9", 131.080, 291.080], ["M9", 131.080, 295.080], ["M9", 131.080, 299.080], ["M9", 131.080, 323.080], ["M9", 131.080, 327.080], ["M9", 131.080, 331.080], ["M9", 131.080, 335.080], ["M9", 131.080, 339.080], ["M9", 131.080, 363.080], ["M9", 131.080, 367.080], ["M9", 131.080, 371.080], ["M9", 131.080, 375.080], ["M9", 131.080, 379.080], ["M9", 131.080, 403.080], ["M9", 131.080, 407.080], ["M9", 131.080, 411.080], ["M9", 131.080, 415.080], ["M9", 131.080, 419.080], ["M9", 171.080, 3.080], ["M9", 171.080, 7.080], ["M9", 171.080, 11.080], ["M9", 171.080, 15.080], ["M9", 171.080, 19.080], ["M9", 171.080, 43.080], ["M9", 171.080, 47.080], ["M9", 171.080, 51.080], ["M9", 171.080, 55.080], ["M9", 171.080, 59.080], ["M9", 171.080, 83.080], ["M9", 171.080, 87.080], ["M9", 171.080, 91.080], ["M9", 171.080, 95.080], ["M9", 171.080, 99.080], ["M9", 171.080, 123.080], ["M9", 171.080, 127.080], ["M9", 171.080, 131.080], ["M9", 171.080, 135.080], ["M9", 171.080, 139.080], ["M9", 171.080, 163.080], ["M9", 171.080, 167.080], ["M9", 171.080, 171.080], ["M9", 171.080, 175.080], ["M9", 171.080, 179.080], ["M9", 171.080, 203.080], ["M9", 171.080, 207.080], ["M9", 171.080, 211.080], ["M9", 171.080, 215.080], ["M9", 171.080, 219.080], ["M9", 171.080, 243.080], ["M9", 171.080, 247.080], ["M9", 171.080, 251.080], ["M9", 171.080, 255.080], ["M9", 171.080, 259.080], ["M9", 171.080, 283.080], ["M9", 171.080, 287.080], ["M9", 171.080, 291.080], ["M9", 171.080, 295.080], ["M9", 171.080, 299.080], ["M9", 171.080, 323.080], ["M9", 171.080, 327.080], ["M9", 171.080, 331.080], ["M9", 171.080, 335.080], ["M9", 171.080, 339.080], ["M9", 171.080, 363.080], ["M9", 171.080, 367.080], ["M9", 171.080, 371.080], ["M9", 171.080, 375.080], ["M9", 171.080, 379.080], ["M9", 171.080, 403.080], ["M9", 171.080, 407.080], ["M9", 171.080, 411.080], ["M9", 171.080, 415.080], ["M9", 171.080, 419.080], ["M9", 211.080, 3.080], ["M9", 211.080, 7.080], ["M9", 211.080, 11.080], ["M9", 211.080, 15.080], ["M9", 211.080, 19.080], ["M9", 211.080, 43.080], ["M9", 211.080, 47.080], ["M9", 211.080, 51.080], ["M9", 211.080, 55.080], ["M9", 211.080, 59.080], ["M9", 211.080, 83.080], ["M9", 211.080, 87.080], ["M9", 211.080, 91.080], ["M9", 211.080, 95.080], ["M9", 211.080, 99.080], ["M9", 211.080, 123.080], ["M9", 211.080, 127.080], ["M9", 211.080, 131.080], ["M9", 211.080, 135.080], ["M9", 211.080, 139.080], ["M9", 211.080, 163.080], ["M9", 211.080, 167.080], ["M9", 211.080, 171.080], ["M9", 211.080, 175.080], ["M9", 211.080, 179.080], ["M9", 211.080, 203.080], ["M9", 211.080, 207.080], ["M9", 211.080, 211.080], ["M9", 211.080, 215.080], ["M9", 211.080, 219.080], ["M9", 211.080, 243.080], ["M9", 211.080, 247.080], ["M9", 211.080, 251.080], ["M9", 211.080, 255.080], ["M9", 211.080, 259.080], ["M9", 211.080, 283.080], ["M9", 211.080, 287.080], ["M9", 211.080, 291.080], ["M9", 211.080, 295.080], ["M9", 211.080, 299.080], ["M9", 211.080, 323.080], ["M9", 211.080, 327.080], ["M9", 211.080, 331.080], ["M9", 211.080, 335.080], ["M9", 211.080, 339.080], ["M9", 211.080, 363.080], ["M9", 211.080, 367.080], ["M9", 211.080, 371.080], ["M9", 211.080, 375.080], ["M9", 211.080, 379.080], ["M9", 211.080, 403.080], ["M9", 211.080, 407.080], ["M9", 211.080, 411.080], ["M9", 211.080, 415.080], ["M9", 211.080, 419.080], ["M9", 251.080, 3.080], ["M9", 251.080, 7.080], ["M9", 251.080, 11.080], ["M9", 251.080, 15.080], ["M9", 251.080, 19.080], ["M9", 251.080, 43.080], ["M9", 251.080, 47.080], ["M9", 251.080, 51.080], ["M9", 251.080, 55.080], ["M9", 251.080, 59.080], ["M9", 251.080, 83.080], ["M9", 251.080, 87.080], ["M9", 251.080, 91.080], ["M9", 251.080, 95.080], ["M9", 251.080, 99.080], ["M9", 251.080, 123.080], ["M9", 251.080, 127.080], ["M9", 251.080, 131.080], ["M9", 251.080, 135.080], ["M9", 251.080, 139.080], ["M9", 251.080, 163.080], ["M9", 251.080, 167.080], ["M9", 251.080, 171.080], ["M9", 251.080, 175.080], ["M9", 251.080, 179.080], ["M9", 251.080, 203.080], ["M9", 251.080, 207.080], ["M9", 251.080, 211.080], ["M9", 251.080, 215.080], ["M9", 251.080, 219.080], ["M9", 251.080, 243.080], ["M9", 251.080, 247.080], ["M9", 251.080, 251.080], ["M9", 251.080, 255.080], ["M9", 251.080, 259.080], ["M9", 251.080, 283.080], ["M9", 251.080, 287.080], ["M9", 251.080, 291.080], ["M9", 251.080, 295.080], ["M9", 251.080, 299.080], ["M9", 251.080, 323.080], ["M9", 251.080, 327.080], ["M9", 251.080, 331.080], ["M9", 251.080, 335.080], ["M9", 251.080, 339.080], ["M9", 251.080, 363.080], ["M9", 251.080, 367.080], ["M9", 251.080, 371.080], ["M9", 251.080, 375.080], ["M9", 251.080, 379.080], ["M9", 251.080, 403.080], ["M9", 251.080, 407.080], ["M9", 251.080, 411.080], ["M9", 251.080, 415.080], ["M9", 251.080, 419.080], ["M9", 291.080, 3.080], ["M9", 291.080, 7.080], ["M9", 291.080, 11.080], ["M9", 291.080, 15.080], ["M9", 291.080, 19.080], ["M9", 291.080, 43.080], ["M9", 291.080, 47.080], ["M9", 291.080, 51.080], ["M9", 291.080, 55.080], ["M9", 291.080, 59.080], ["M9", 291.080, 83.080], ["M9", 291.080, 87.080], ["M9", 291.080, 91.080], ["M9", 291.080, 95.080], ["M9", 291.080, 99.080], ["M9", 291.080, 123.080], ["M9", 291.080, 127.080], ["M9", 291.080, 131.080], ["M9", 291.080, 135.080], ["M9", 291.080, 139.080], ["M9", 291.080, 163.080], ["M9", 291.080, 167.080], ["M9", 291.080, 171.080], ["M9", 291.080, 175.080], ["M9", 291.080, 179.080], ["M9", 291.080, 203.080], ["M9", 291.080, 207.080], ["M9", 291.080, 211.080], ["M9", 291.080, 215.080], ["M9", 291.080, 219.080], ["M9", 291.080, 243.080], ["M9", 291.080, 247.080], ["M9", 291.080, 251.080], ["M9", 291.080, 255.080], ["M9", 291.080, 259.080], ["M9", 291.080, 283.080], ["M9", 291.080, 287.080], ["M9", 291.080, 291.080], ["M9", 291.080, 295.080], ["M9", 291.080, 299.080], ["M9", 291.080, 323.080], ["M9", 291.080, 327.080], ["M9", 291.080, 331.080], ["M9", 291.080, 335.080], ["M9", 291.080, 339.080], ["M9", 291.080, 363.080], ["M9", 291.080, 367.080], ["M9", 291.080, 371.080], ["M9", 291.080, 375.080], ["M9", 291.080, 379.080], ["M9", 291.080, 403.080], ["M9", 291.080, 407.080], ["M9", 291.080, 411.080], ["M9", 291.080, 415.080], ["M9", 291.080, 419.080], ["M9", 331.080, 243.080], ["M9", 331.080, 247.080], ["M9", 331.080, 251.080], ["M9", 331.080, 255.080], ["M9", 331.080, 259.080], ["M9", 331.080, 283.080], ["M9", 331.080, 287.080], ["M9", 331.080, 291.080], ["M9", 331.080, 295.080], ["M9", 331.080, 299.080], ["M9", 331.080, 323.080], ["M9", 331.080, 327.080], ["M9", 331.080, 331.080], ["M9", 331.080, 335.080], ["M9", 331.080, 339.080], ["M9", 331.080, 363.080], ["M9", 331.080, 367.080], ["M9", 331.080, 371.080], ["M9", 331.080, 375.080], ["M9", 331.080, 379.080], ["M9", 331.080, 403.080], ["M9", 331.080, 407.080], ["M9", 331.080, 411.080], ["M9", 331.080, 415.080], ["M9", 331.080, 419.080], ["M9", 371.080, 243.080], ["M9", 371.080, 247.080], ["M9", 371.080, 251.080], ["M9", 371.080, 255.080], ["M9", 371.080, 259.080], ["M9", 371.080, 283.080], ["M9", 371.080, 287.080], ["M9", 371.080, 291.080], ["M9", 371.080, 295.080], ["M9", 371.080, 299.080], ["M9", 371.080, 323.080], ["M9", 371.080, 327.080], ["M9", 371.080, 331.080], ["M9", 371.080, 335.080], ["M9", 371.080, 339.080], ["M9", 371.080, 363.080], ["M9", 371.080, 367.080], ["M9", 371.080, 371.080], ["M9", 371.080, 375.080], ["M9", 371.080, 379.080], ["M9", 371.080, 403.080], ["M9", 371.080, 407.080], ["M9", 371.080, 411.080], ["M9", 371.080, 415.080], ["M9", 371.080, 419.080], ["M9", 411.080, 243.080], ["M9", 411.080, 247.080], ["M9", 411.080, 251.080], ["M9", 411.080, 255.080], ["M9", 411.080, 259.080], ["M9", 411.080, 283.080], ["M9", 411.080, 287.080], ["M9", 411.080, 291.080], ["M9", 411.080, 295.080], ["M9", 411.080, 299.080], ["M9", 411.080, 323.080], ["M9", 411.080, 327.080], ["M9", 411.080, 331.080], ["M9", 411.080, 335.080], ["M9", 411.080, 339.080], ["M9", 411.080, 363.080], ["M9", 411.080, 367.080], ["M9", 411.080, 371.080], ["M9", 411.080, 375.080], ["M9", 411.080, 379.080], ["M9", 411.080, 403.080], ["M9", 411.080, 407.080], ["M9", 411.080, 411.080], ["M9", 411.080, 415.080], ["M9", 411.080, 419.080], ["M9", 451.080, 243.080], ["M9", 451.080, 247.080], ["M9", 451.080, 251.080], ["M9", 451.080, 255.080], ["M9", 451.080, 259.080], ["M9", 451.080, 283.080], ["M9", 451.080, 287.080], ["M9", 451.080, 291.080], ["M9", 451.080, 295.080], ["M9", 451.080, 299.080], ["M9", 451.080, 323.080], ["M9", 451.080, 327.080], ["M9", 451.080, 331.080], ["M9", 451.080, 335.080], ["M9", 451.080, 339.080], ["M9", 451.080, 363.080], ["M9", 451.080, 367.080], ["M9", 451.080, 371.080], ["M9", 451.080, 375.080], ["M9", 451.080, 379.080], ["M9", 451.080, 403.080], ["M9", 451.080, 407.080], ["M9", 451.080, 411.080], ["M9", 451.080, 415.080], ["M9", 451.080, 419.080], ["M9", 491.080, 243.080], ["M9", 491.080, 247.080], ["M9", 491.080, 251.080], ["M9", 491.080, 255.080], ["M9", 491.080, 259.080], ["M9", 491.080, 283.080], ["M9", 491.080, 287.080], ["M9", 491.080, 291.080], ["M9", 491.080, 295.080], ["M9", 491.080, 299.080], ["M9", 491.080, 323.080], ["M9", 491.080, 327.080], ["M9", 491.080, 331.080], ["M9", 491.080, 335.080], ["M9", 491.080, 339.080], ["M9", 491.080, 363.080], ["M9", 491.080, 367.080], ["M9", 491.080, 371.080], ["M9", 491.080, 375.080], ["M9", 491.080, 379.080], ["M9", 491.080, 403.080], ["M9", 491.080, 407.080], ["M9", 491.080, 411.080], ["M9", 491.080, 415.080], ["M9", 491.080, 419.080], ["M9", 531.080, 243.080], ["M9", 531.080, 247.080], ["M9", 531.080, 251.080], ["M9", 531.080, 255.080], ["M9", 531.080, 259.080], ["M9", 531.080, 283.080], ["M9", 531.080, 287.080], ["M9", 531.080, 291.080], ["M9", 531.080, 295.080], ["M9", 531.080, 299.080], ["M9", 531.080, 323.080], ["M9", 531.080, 327.080], ["M9", 531.080, 331.080], ["M9", 531.080, 335.080], ["M9", 531.080, 339.080], ["M9", 531.080, 363.080], ["M9", 531.080, 367.080], ["M9", 531.080, 371.080], ["M9", 531.080, 375.080], ["M9", 531.080, 379.080], ["M9", 531.080, 403.080], ["M9", 531.080, 407.080], ["M9", 531.080, 411.080], ["M9", 531.080, 415.080], ["M9", 531.080, 419.080], ["M9", 571.080, 243.080], ["M9", 571.080, 247.080], ["M9", 571.080, 251.080], ["M9", 571.080, 255.080], ["M9", 571.080, 259.080], ["M9", 571.080, 283.080], ["M9", 571.080, 287.080], ["M9", 571.080, 291.080], ["M9", 571.080, 295.080], ["M9", 571.080, 299.080], ["M9", 571.080, 323.080], ["M9", 571.080, 327.080], ["M9", 571.080, 331.080], ["M9", 571.080, 335.080], ["M9", 571.080, 339.080], ["M9", 571.080, 363.080], ["M9", 571.080, 367.080], ["M9", 571.080, 371.080], ["M9", 571.080, 375.080], ["M9", 571.080, 379.080], ["M9", 571.080, 403.080], ["M9", 571.080, 407.080], ["M9", 571.080, 411.080], ["M9", 571.080, 415.080], ["M9", 571.080, 419.080], ["M9", 611.080, 243.080], ["M9", 611.080, 247.080], ["M9", 611.080, 251.080], ["M9", 611.080, 255.080], ["M9", 611.080, 259.080], ["M9", 611.080, 283.080], ["M9", 611.080, 287.080], ["M9", 611.080, 291.080], ["M9", 611.080, 295.080], ["M9", 611.080, 299.080], ["M9", 611.080, 323.080], ["M9", 611.080, 327.080], ["M9", 611.080, 331.080], ["M9", 611.080, 335.080], ["M9", 611.080, 339.080], ["M9", 611.080, 363.080], ["M9", 611.080, 367.080], ["M9", 611.080, 371.080], ["M9", 611.080, 375.080], ["M9", 611.080, 379.080], ["M9", 611.080, 403.080], ["M9", 611.080, 407.080], ["M9", 611.080, 411.080], ["M9", 611.080, 415.080], ["M9", 611.080, 419.080]]
# bump feed points: end

[files]
synth = "build/dipper_siel/synth/dipper_siel.v"
def = "build/dipper_siel/final.def"
gds = "build/dipper_siel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dipper_siel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dipper_siel.sdc"]

# The channel partition is hardened on its own and placed four times.
[[macro]]
name = "dipper_channel"
lef = "build/dipper_channel/views/dipper_channel.lef"
gds = "build/dipper_channel/final.gds"
lib = { slow = "build/dipper_channel/views/dipper_channel_slow.lib", typical = "build/dipper_channel/views/dipper_channel_typical.lib", fast = "build/dipper_channel/views/dipper_channel_fast.lib" }

# Memories, at this level and inside the partition, with Liberty without power tables.
[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/macros/lib/fakeregfile_128x64.no_power.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/macros/lib/fakeram_256x64.no_power.lib" }
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { typical = "build/macros/lib/fakeram7_64x256.no_power.lib" }
model = ["models/fakeram7_64x256.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset goes to a reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward_req", "u_reg_port.flush_req"]
reason = "request and flush request of the four-phase handshake, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_ack", "u_reg_bridge.core_flush_ack"]
reason = "acknowledge and flush acknowledge of the four-phase handshake, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "held by the register side until the acknowledge, and taken in by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.core_rdata"]
reason = "held by the core side until the request falls, and taken in by the synchronized acknowledge"

# Scan: the reg_clk flops sit in the middle of top chain 16, between two lockup latches that
# the layout adds, each open while the clock of the flop before it is low.
[[allow]]
what = "latch"
names = ["scan_lockup_16*"]
reason = "lockup latches where scan chain 16 enters and leaves its reg_clk flops"

[[crossing]]
scheme = "other"
from = ["scan_lockup_16*"]
modes = ["shift"]
reason = "scan chain 16 changes between clk and reg_clk only through its lockup latches, and both clocks come from the tester's shift clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Release 1.2 is an ECO on the routed top of release 1.1, which is itself an ECO on release
# 1.0 (commit b7762d3, rebuilt by make release-1.0). Release 1.1's database before fill is the
# start: the ECO adds the core reset flag and its decode, moves two revision bits to their
# other tie cells and reroutes the nets that reach them.
[frozen]
start = "build/dipper_siel/11_eco_timing.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_config.core_reset_seen*"]
reason = "the core reset flag's flop is a new sink of the clock tree, on the leaf of its neighbour u_config.refused"
