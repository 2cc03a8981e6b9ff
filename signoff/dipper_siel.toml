# Top level sign-off configuration

include = "signoff/dipper_siel.limits.toml"
design = "designs/dipper_siel.json"

# bump feed points: begin
# Written by scripts/bump_sources.py from build/dipper_siel/final.def: a 16 um pad on each rail's M9
# straps every 40 um, the two rails' rows half a pitch apart, fed at points along the
# strap under each pad. Run 'make bump-sources' after the top grid changes.
power.sources.VDD = [["M9", 31.080, 12.000], ["M9", 31.080, 16.000], ["M9", 31.080, 20.000], ["M9", 31.080, 24.000], ["M9", 31.080, 28.000], ["M9", 31.080, 52.000], ["M9", 31.080, 56.000], ["M9", 31.080, 60.000], ["M9", 31.080, 64.000], ["M9", 31.080, 68.000], ["M9", 31.080, 92.000], ["M9", 31.080, 96.000], ["M9", 31.080, 100.000], ["M9", 31.080, 104.000], ["M9", 31.080, 108.000], ["M9", 31.080, 132.000], ["M9", 31.080, 136.000], ["M9", 31.080, 140.000], ["M9", 31.080, 144.000], ["M9", 31.080, 148.000], ["M9", 31.080, 172.000], ["M9", 31.080, 176.000], ["M9", 31.080, 180.000], ["M9", 31.080, 184.000], ["M9", 31.080, 188.000], ["M9", 31.080, 212.000], ["M9", 31.080, 216.000], ["M9", 31.080, 220.000], ["M9", 31.080, 224.000], ["M9", 31.080, 228.000], ["M9", 31.080, 252.000], ["M9", 31.080, 256.000], ["M9", 31.080, 260.000], ["M9", 31.080, 264.000], ["M9", 31.080, 268.000], ["M9", 31.080, 292.000], ["M9", 31.080, 296.000], ["M9", 31.080, 300.000], ["M9", 31.080, 304.000], ["M9", 31.080, 308.000], ["M9", 31.080, 332.000], ["M9", 31.080, 336.000], ["M9", 31.080, 340.000], ["M9", 31.080, 344.000], ["M9", 31.080, 348.000], ["M9", 31.080, 372.000], ["M9", 31.080, 376.000], ["M9", 31.080, 380.000], ["M9", 31.080, 384.000], ["M9", 31.080, 388.000], ["M9", 71.080, 12.000], ["M9", 71.080, 16.000], ["M9", 71.080, 20.000], ["M9", 71.080, 24.000], ["M9", 71.080, 28.000], ["M9", 71.080, 52.000], ["M9", 71.080, 56.000], ["M9", 71.080, 60.000], ["M9", 71.080, 64.000], ["M9", 71.080, 68.000], ["M9", 71.080, 92.000], ["M9", 71.080, 96.000], ["M9", 71.080, 100.000], ["M9", 71.080, 104.000], ["M9", 71.080, 108.000], ["M9", 71.080, 132.000], ["M9", 71.080, 136.000], ["M9", 71.080, 140.000], ["M9", 71.080, 144.000], ["M9", 71.080, 148.000], ["M9", 71.080, 172.000], ["M9", 71.080, 176.000], ["M9", 71.080, 180.000], ["M9", 71.080, 184.000], ["M9", 71.080, 188.000], ["M9", 71.080, 212.000], ["M9", 71.080, 216.000], ["M9", 71.080, 220.000], ["M9", 71.080, 224.000], ["M9", 71.080, 228.000], ["M9", 71.080, 252.000], ["M9", 71.080, 256.000], ["M9", 71.080, 260.000], ["M9", 71.080, 264.000], ["M9", 71.080, 268.000], ["M9", 71.080, 292.000], ["M9", 71.080, 296.000], ["M9", 71.080, 300.000], ["M9", 71.080, 304.000], ["M9", 71.080, 308.000], ["M9", 71.080, 332.000], ["M9", 71.080, 336.000], ["M9", 71.080, 340.000], ["M9", 71.080, 344.000], ["M9", 71.080, 348.000], ["M9", 71.080, 372.000], ["M9", 71.080, 376.000], ["M9", 71.080, 380.000], ["M9", 71.080, 384.000], ["M9", 71.080, 388.000], ["M9", 111.080, 12.000], ["M9", 111.080, 16.000], ["M9", 111.080, 20.000], ["M9", 111.080, 24.000], ["M9", 111.080, 28.000], ["M9", 111.080, 52.000], ["M9", 111.080, 56.000], ["M9", 111.080, 60.000], ["M9", 111.080, 64.000], ["M9", 111.080, 68.000], ["M9", 111.080, 92.000], ["M9", 111.080, 96.000], ["M9", 111.080, 100.000], ["M9", 111.080, 104.000], ["M9", 111.080, 108.000], ["M9", 111.080, 132.000], ["M9", 111.080, 136.000], ["M9", 111.080, 140.000], ["M9", 111.080, 144.000], ["M9", 111.080, 148.000], ["M9", 111.080, 172.000], ["M9", 111.080, 176.000], ["M9", 111.080, 180.000], ["M9", 111.080, 184.000], ["M9", 111.080, 188.000], ["M9", 111.080, 212.000], ["M9", 111.080, 216.000], ["M9", 111.080, 220.000], ["M9", 111.080, 224.000], ["M9", 111.080, 228.000], ["M9", 111.080, 252.000], ["M9", 111.080, 256.000], ["M9", 111.080, 260.000], ["M9", 111.080, 264.000], ["M9", 111.080, 268.000], ["M9", 111.080, 292.000], ["M9", 111.080, 296.000], ["M9", 111.080, 300.000], ["M9", 111.080, 304.000], ["M9", 111.080, 308.000], ["M9", 111.080, 332.000], ["M9", 111.080, 336.000], ["M9", 111.080, 340.000], ["M9", 111.080, 344.000], ["M9", 111.080, 348.000], ["M9", 111.080, 372.000], ["M9", 111.080, 376.000], ["M9", 111.080, 380.000], ["M9", 111.080, 384.000], ["M9", 111.080, 388.000], ["M9", 151.080, 12.000], ["M9", 151.080, 16.000], ["M9", 151.080, 20.000], ["M9", 151.080, 24.000], ["M9", 151.080, 28.000], ["M9", 151.080, 52.000], ["M9", 151.080, 56.000], ["M9", 151.080, 60.000], ["M9", 151.080, 64.000], ["M9", 151.080, 68.000], ["M9", 151.080, 92.000], ["M9", 151.080, 96.000], ["M9", 151.080, 100.000], ["M9", 151.080, 104.000], ["M9", 151.080, 108.000], ["M9", 151.080, 132.000], ["M9", 151.080, 136.000], ["M9", 151.080, 140.000], ["M9", 151.080, 144.000], ["M9", 151.080, 148.000], ["M9", 151.080, 172.000], ["M9", 151.080, 176.000], ["M9", 151.080, 180.000], ["M9", 151.080, 184.000], ["M9", 151.080, 188.000], ["M9", 151.080, 212.000], ["M9", 151.080, 216.000], ["M9", 151.080, 220.000], ["M9", 151.080, 224.000], ["M9", 151.080, 228.000], ["M9", 151.080, 252.000], ["M9", 151.080, 256.000], ["M9", 151.080, 260.000], ["M9", 151.080, 264.000], ["M9", 151.080, 268.000], ["M9", 151.080, 292.000], ["M9", 151.080, 296.000], ["M9", 151.080, 300.000], ["M9", 151.080, 304.000], ["M9", 151.080, 308.000], ["M9", 151.080, 332.000], ["M9", 151.080, 336.000], ["M9", 151.080, 340.000], ["M9", 151.080, 344.000], ["M9", 151.080, 348.000], ["M9", 151.080, 372.000], ["M9", 151.080, 376.000], ["M9", 151.080, 380.000], ["M9", 151.080, 384.000], ["M9", 151.080, 388.000], ["M9", 191.080, 12.000], ["M9", 191.080, 16.000], ["M9", 191.080, 20.000], ["M9", 191.080, 24.000], ["M9", 191.080, 28.000], ["M9", 191.080, 52.000], ["M9", 191.080, 56.000], ["M9", 191.080, 60.000], ["M9", 191.080, 64.000], ["M9", 191.080, 68.000], ["M9", 191.080, 92.000], ["M9", 191.080, 96.000], ["M9", 191.080, 100.000], ["M9", 191.080, 104.000], ["M9", 191.080, 108.000], ["M9", 191.080, 132.000], ["M9", 191.080, 136.000], ["M9", 191.080, 140.000], ["M9", 191.080, 144.000], ["M9", 191.080, 148.000], ["M9", 191.080, 172.000], ["M9", 191.080, 176.000], ["M9", 191.080, 180.000], ["M9", 191.080, 184.000], ["M9", 191.080, 188.000], ["M9", 191.080, 212.000], ["M9", 191.080, 216.000], ["M9", 191.080, 220.000], ["M9", 191.080, 224.000], ["M9", 191.080, 228.000], ["M9", 191.080, 252.000], ["M9", 191.080, 256.000], ["M9", 191.080, 260.000], ["M9", 191.080, 264.000], ["M9", 191.080, 268.000], ["M9", 191.080, 292.000], ["M9", 191.080, 296.000], ["M9", 191.080, 300.000], ["M9", 191.080, 304.000], ["M9", 191.080, 308.000], ["M9", 191.080, 332.000], ["M9", 191.080, 336.000], ["M9", 191.080, 340.000], ["M9", 191.080, 344.000], ["M9", 191.080, 348.000], ["M9", 191.080, 372.000], ["M9", 191.080, 376.000], ["M9", 191.080, 380.000], ["M9", 191.080, 384.000], ["M9", 191.080, 388.000], ["M9", 231.080, 12.000], ["M9", 231.080, 16.000], ["M9", 231.080, 20.000], ["M9", 231.080, 24.000], ["M9", 231.080, 28.000], ["M9", 231.080, 52.000], ["M9", 231.080, 56.000], ["M9", 231.080, 60.000], ["M9", 231.080, 64.000], ["M9", 231.080, 68.000], ["M9", 231.080, 92.000], ["M9", 231.080, 96.000], ["M9", 231.080, 100.000], ["M9", 231.080, 104.000], ["M9", 231.080, 108.000], ["M9", 231.080, 132.000], ["M9", 231.080, 136.000], ["M9", 231.080, 140.000], ["M9", 231.080, 144.000], ["M9", 231.080, 148.000], ["M9", 231.080, 172.000], ["M9", 231.080, 176.000], ["M9", 231.080, 180.000], ["M9", 231.080, 184.000], ["M9", 231.080, 188.000], ["M9", 231.080, 212.000], ["M9", 231.080, 216.000], ["M9", 231.080, 220.000], ["M9", 231.080, 224.000], ["M9", 231.080, 228.000], ["M9", 231.080, 252.000], ["M9", 231.080, 256.000], ["M9", 231.080, 260.000], ["M9", 231.080, 264.000], ["M9", 231.080, 268.000], ["M9", 231.080, 292.000], ["M9", 231.080, 296.000], ["M9", 231.080, 300.000], ["M9", 231.080, 304.000], ["M9", 231.080, 308.000], ["M9", 231.080, 332.000], ["M9", 231.080, 336.000], ["M9", 231.080, 340.000], ["M9", 231.080, 344.000], ["M9", 231.080, 348.000], ["M9", 231.080, 372.000], ["M9", 231.080, 376.000], ["M9", 231.080, 380.000], ["M9", 231.080, 384.000], ["M9", 231.080, 388.000], ["M9", 271.080, 12.000], ["M9", 271.080, 16.000], ["M9", 271.080, 20.000], ["M9", 271.080, 24.000], ["M9", 271.080, 28.000], ["M9", 271.080, 52.000], ["M9", 271.080, 56.000], ["M9", 271.080, 60.000], ["M9", 271.080, 64.000], ["M9", 271.080, 68.000], ["M9", 271.080, 92.000], ["M9", 271.080, 96.000], ["M9", 271.080, 100.000], ["M9", 271.080, 104.000], ["M9", 271.080, 108.000], ["M9", 271.080, 132.000], ["M9", 271.080, 136.000], ["M9", 271.080, 140.000], ["M9", 271.080, 144.000], ["M9", 271.080, 148.000], ["M9", 271.080, 172.000], ["M9", 271.080, 176.000], ["M9", 271.080, 180.000], ["M9", 271.080, 184.000], ["M9", 271.080, 188.000], ["M9", 271.080, 212.000], ["M9", 271.080, 216.000], ["M9", 271.080, 220.000], ["M9", 271.080, 224.000], ["M9", 271.080, 228.000], ["M9", 271.080, 252.000], ["M9", 271.080, 256.000], ["M9", 271.080, 260.000], ["M9", 271.080, 264.000], ["M9", 271.080, 268.000], ["M9", 271.080, 292.000], ["M9", 271.080, 296.000], ["M9", 271.080, 300.000], ["M9", 271.080, 304.000], ["M9", 271.080, 308.000], ["M9", 271.080, 332.000], ["M9", 271.080, 336.000], ["M9", 271.080, 340.000], ["M9", 271.080, 344.000], ["M9", 271.080, 348.000], ["M9", 271.080, 372.000], ["M9", 271.080, 376.000], ["M9", 271.080, 380.000], ["M9", 271.080, 384.000], ["M9", 271.080, 388.000], ["M9", 311.080, 12.000], ["M9", 311.080, 16.000], ["M9", 311.080, 20.000], ["M9", 311.080, 24.000], ["M9", 311.080, 28.000], ["M9", 311.080, 52.000], ["M9", 311.080, 56.000], ["M9", 311.080, 60.000], ["M9", 311.080, 64.000], ["M9", 311.080, 68.000], ["M9", 311.080, 92.000], ["M9", 311.080, 96.000], ["M9", 311.080, 100.000], ["M9", 311.080, 104.000], ["M9", 311.080, 108.000], ["M9", 311.080, 132.000], ["M9", 311.080, 136.000], ["M9", 311.080, 140.000], ["M9", 311.080, 144.000], ["M9", 311.080, 148.000], ["M9", 311.080, 172.000], ["M9", 311.080, 176.000], ["M9", 311.080, 180.000], ["M9", 311.080, 184.000], ["M9", 311.080, 188.000], ["M9", 311.080, 212.000], ["M9", 311.080, 216.000], ["M9", 311.080, 220.000], ["M9", 311.080, 224.000], ["M9", 311.080, 228.000], ["M9", 311.080, 252.000], ["M9", 311.080, 256.000], ["M9", 311.080, 260.000], ["M9", 311.080, 264.000], ["M9", 311.080, 268.000], ["M9", 311.080, 292.000], ["M9", 311.080, 296.000], ["M9", 311.080, 300.000], ["M9", 311.080, 304.000], ["M9", 311.080, 308.000], ["M9", 311.080, 332.000], ["M9", 311.080, 336.000], ["M9", 311.080, 340.000], ["M9", 311.080, 344.000], ["M9", 311.080, 348.000], ["M9", 311.080, 372.000], ["M9", 311.080, 376.000], ["M9", 311.080, 380.000], ["M9", 311.080, 384.000], ["M9", 311.080, 388.000], ["M9", 351.080, 252.000], ["M9", 351.080, 256.000], ["M9", 351.080, 260.000], ["M9", 351.080, 264.000], ["M9", 351.080, 268.000], ["M9", 351.080, 292.000], ["M9", 351.080, 296.000], ["M9", 351.080, 300.000], ["M9", 351.080, 304.000], ["M9", 351.080, 308.000], ["M9", 351.080, 332.000], ["M9", 351.080, 336.000], ["M9", 351.080, 340.000], ["M9", 351.080, 344.000], ["M9", 351.080, 348.000], ["M9", 351.080, 372.000], ["M9", 351.080, 376.000], ["M9", 351.080, 380.000], ["M9", 351.080, 384.000], ["M9", 351.080, 388.000], ["M9", 391.080, 252.000], ["M9", 391.080, 256.000], ["M9", 391.080, 260.000], ["M9", 391.080, 264.000], ["M9", 391.080, 268.000], ["M9", 391.080, 292.000], ["M9", 391.080, 296.000], ["M9", 391.080, 300.000], ["M9", 391.080, 304.000], ["M9", 391.080, 308.000], ["M9", 391.080, 332.000], ["M9", 391.080, 336.000], ["M9", 391.080, 340.000], ["M9", 391.080, 344.000], ["M9", 391.080, 348.000], ["M9", 391.080, 372.000], ["M9", 391.080, 376.000], ["M9", 391.080, 380.000], ["M9", 391.080, 384.000], ["M9", 391.080, 388.000], ["M9", 431.080, 252.000], ["M9", 431.080, 256.000], ["M9", 431.080, 260.000], ["M9", 431.080, 264.000], ["M9", 431.080, 268.000], ["M9", 431.080, 292.000], ["M9", 431.080, 296.000], ["M9", 431.080, 300.000], ["M9", 431.080, 304.000], ["M9", 431.080, 308.000], ["M9", 431.080, 332.000], ["M9", 431.080, 336.000], ["M9", 431.080, 340.000], ["M9", 431.080, 344.000], ["M9", 431.080, 348.000], ["M9", 431.080, 372.000], ["M9", 431.080, 376.000], ["M9", 431.080, 380.000], ["M9", 431.080, 384.000], ["M9", 431.080, 388.000], ["M9", 471.080, 252.000], ["M9", 471.080, 256.000], ["M9", 471.080, 260.000], ["M9", 471.080, 264.000], ["M9", 471.080, 268.000], ["M9", 471.080, 292.000], ["M9", 471.080, 296.000], ["M9", 471.080, 300.000], ["M9", 471.080, 304.000], ["M9", 471.080, 308.000], ["M9", 471.080, 332.000], ["M9", 471.080, 336.000], ["M9", 471.080, 340.000], ["M9", 471.080, 344.000], ["M9", 471.080, 348.000], ["M9", 471.080, 372.000], ["M9", 471.080, 376.000], ["M9", 471.080, 380.000], ["M9", 471.080, 384.000], ["M9", 471.080, 388.000], ["M9", 511.080, 252.000], ["M9", 511.080, 256.000], ["M9", 511.080, 260.000], ["M9", 511.080, 264.000], ["M9", 511.080, 268.000], ["M9", 511.080, 292.000], ["M9", 511.080, 296.000], ["M9", 511.080, 300.000], ["M9", 511.080, 304.000], ["M9", 511.080, 308.000], ["M9", 511.080, 332.000], ["M9", 511.080, 336.000], ["M9", 511.080, 340.000], ["M9", 511.080, 344.000], ["M9", 511.080, 348.000], ["M9", 511.080, 372.000], ["M9", 511.080, 376.000], ["M9", 511.080, 380.000], ["M9", 511.080, 384.000], ["M9", 511.080, 388.000], ["M9", 551.080, 252.000], ["M9", 551.080, 256.000], ["M9", 551.080, 260.000], ["M9", 551.080, 264.000], ["M9", 551.080, 268.000], ["M9", 551.080, 292.000], ["M9", 551.080, 296.000], ["M9", 551.080, 300.000], ["M9", 551.080, 304.000], ["M9", 551.080, 308.000], ["M9", 551.080, 332.000], ["M9", 551.080, 336.000], ["M9", 551.080, 340.000], ["M9", 551.080, 344.000], ["M9", 551.080, 348.000], ["M9", 551.080, 372.000], ["M9", 551.080, 376.000], ["M9", 551.080, 380.000], ["M9", 551.080, 384.000], ["M9", 551.080, 388.000], ["M9", 591.080, 252.000], ["M9", 591.080, 256.000], ["M9", 591.080, 260.000], ["M9", 591.080, 264.000], ["M9", 591.080, 268.000], ["M9", 591.080, 292.000], ["M9", 591.080, 296.000], ["M9", 591.080, 300.000], ["M9", 591.080, 304.000], ["M9", 591.080, 308.000], ["M9", 591.080, 332.000], ["M9", 591.080, 336.000], ["M9", 591.080, 340.000], ["M9", 591.080, 344.000], ["M9", 591.080, 348.000], ["M9", 591.080, 372.000], ["M9", 591.080, 376.000], ["M9", 591.080, 380.000], ["M9", 591.080, 384.000], ["M9", 591.080, 388.000]]
power.sources.VSS = [["M9", 11.080, 32.000], ["M9", 11.080, 36.000], ["M9", 11.080, 40.000], ["M9", 11.080, 44.000], ["M9", 11.080, 48.000], ["M9", 11.080, 72.000], ["M9", 11.080, 76.000], ["M9", 11.080, 80.000], ["M9", 11.080, 84.000], ["M9", 11.080, 88.000], ["M9", 11.080, 112.000], ["M9", 11.080, 116.000], ["M9", 11.080, 120.000], ["M9", 11.080, 124.000], ["M9", 11.080, 128.000], ["M9", 11.080, 152.000], ["M9", 11.080, 156.000], ["M9", 11.080, 160.000], ["M9", 11.080, 164.000], ["M9", 11.080, 168.000], ["M9", 11.080, 192.000], ["M9", 11.080, 196.000], ["M9", 11.080, 200.000], ["M9", 11.080, 204.000], ["M9", 11.080, 208.000], ["M9", 11.080, 232.000], ["M9", 11.080, 236.000], ["M9", 11.080, 240.000], ["M9", 11.080, 244.000], ["M9", 11.080, 248.000], ["M9", 11.080, 272.000], ["M9", 11.080, 276.000], ["M9", 11.080, 280.000], ["M9", 11.080, 284.000], ["M9", 11.080, 288.000], ["M9", 11.080, 312.000], ["M9", 11.080, 316.000], ["M9", 11.080, 320.000], ["M9", 11.080, 324.000], ["M9", 11.080, 328.000], ["M9", 11.080, 352.000], ["M9", 11.080, 356.000], ["M9", 11.080, 360.000], ["M9", 11.080, 364.000], ["M9", 11.080, 368.000], ["M9", 11.080, 392.000], ["M9", 11.080, 396.000], ["M9", 11.080, 400.000], ["M9", 11.080, 404.000], ["M9", 11.080, 408.000], ["M9", 51.080, 32.000], ["M9", 51.080, 36.000], ["M9", 51.080, 40.000], ["M9", 51.080, 44.000], ["M9", 51.080, 48.000], ["M9", 51.080, 72.000], ["M9", 51.080, 76.000], ["M9", 51.080, 80.000], ["M9", 51.080, 84.000], ["M9", 51.080, 88.000], ["M9", 51.080, 112.000], ["M9", 51.080, 116.000], ["M9", 51.080, 120.000], ["M9", 51.080, 124.000], ["M9", 51.080, 128.000], ["M9", 51.080, 152.000], ["M9", 51.080, 156.000], ["M9", 51.080, 160.000], ["M9", 51.080, 164.000], ["M9", 51.080, 168.000], ["M9", 51.080, 192.000], ["M9", 51.080, 196.000], ["M9", 51.080, 200.000], ["M9", 51.080, 204.000], ["M9", 51.080, 208.000], ["M9", 51.080, 232.000], ["M9", 51.080, 236.000], ["M9", 51.080, 240.000], ["M9", 51.080, 244.000], ["M9", 51.080, 248.000], ["M9", 51.080, 272.000], ["M9", 51.080, 276.000], ["M9", 51.080, 280.000], ["M9", 51.080, 284.000], ["M9", 51.080, 288.000], ["M9", 51.080, 312.000], ["M9", 51.080, 316.000], ["M9", 51.080, 320.000], ["M9", 51.080, 324.000], ["M9", 51.080, 328.000], ["M9", 51.080, 352.000], ["M9", 51.080, 356.000], ["M9", 51.080, 360.000], ["M9", 51.080, 364.000], ["M9", 51.080, 368.000], ["M9", 51.080, 392.000], ["M9", 51.080, 396.000], ["M9", 51.080, 400.000], ["M9", 51.080, 404.000], ["M9", 51.080, 408.000], ["M9", 91.080, 32.000], ["M9", 91.080, 36.000], ["M9", 91.080, 40.000], ["M9", 91.080, 44.000], ["M9", 91.080, 48.000], ["M9", 91.080, 72.000], ["M9", 91.080, 76.000], ["M9", 91.080, 80.000], ["M9", 91.080, 84.000], ["M9", 91.080, 88.000], ["M9", 91.080, 112.000], ["M9", 91.080, 116.000], ["M9", 91.080, 120.000], ["M9", 91.080, 124.000], ["M9", 91.080, 128.000], ["M9", 91.080, 152.000], ["M9", 91.080, 156.000], ["M9", 91.080, 160.000], ["M9", 91.080, 164.000], ["M9", 91.080, 168.000], ["M9", 91.080, 192.000], ["M9", 91.080, 196.000], ["M9", 91.080, 200.000], ["M9", 91.080, 204.000], ["M9", 91.080, 208.000], ["M9", 91.080, 232.000], ["M9", 91.080, 236.000], ["M9", 91.080, 240.000], ["M9", 91.080, 244.000], ["M9", 91.080, 248.000], ["M9", 91.080, 272.000], ["M9", 91.080, 276.000], ["M9", 91.080, 280.000], ["M9", 91.080, 284.000], ["M9", 91.080, 288.000], ["M9", 91.080, 312.000], ["M9", 91.080, 316.000], ["M9", 91.080, 320.000], ["M9", 91.080, 324.000], ["M9", 91.080, 328.000], ["M9", 91.080, 352.000], ["M9", 91.080, 356.000], ["M9", 91.080, 360.000], ["M9", 91.080, 364.000], ["M9", 91.080, 368.000], ["M9", 91.080, 392.000], ["M9", 91.080, 396.000], ["M9", 91.080, 400.000], ["M9", 91.080, 404.000], ["M9", 91.080, 408.000], ["M9", 131.080, 32.000], ["M9", 131.080, 36.000], ["M9", 131.080, 40.000], ["M9", 131.080, 44.000], ["M9", 131.080, 48.000], ["M9", 131.080, 72.000], ["M9", 131.080, 76.000], ["M9", 131.080, 80.000], ["M9", 131.080, 84.000], ["M9", 131.080, 88.000], ["M9", 131.080, 112.000], ["M9", 131.080, 116.000], ["M9", 131.080, 120.000], ["M9", 131.080, 124.000], ["M9", 131.080, 128.000], ["M9", 131.080, 152.000], ["M9", 131.080, 156.000], ["M9", 131.080, 160.000], ["M9", 131.080, 164.000], ["M9", 131.080, 168.000], ["M9", 131.080, 192.000], ["M9", 131.080, 196.000], ["M9", 131.080, 200.000], ["M9", 131.080, 204.000], ["M9", 131.080, 208.000], ["M9", 131.080, 232.000], ["M9", 131.080, 236.000], ["M9", 131.080, 240.000], ["M9", 131.080, 244.000], ["M9", 131.080, 248.000], ["M9", 131.080, 272.000], ["M9", 131.080, 276.000], ["M9", 131.080, 280.000], ["M9", 131.080, 284.000], ["M9", 131.080, 288.000], ["M9", 131.080, 312.000], ["M9", 131.080, 316.000], ["M9", 131.080, 320.000], ["M9", 131.080, 324.000], ["M9", 131.080, 328.000], ["M9", 131.080, 352.000], ["M9", 131.080, 356.000], ["M9", 131.080, 360.000], ["M9", 131.080, 364.000], ["M9", 131.080, 368.000], ["M9", 131.080, 392.000], ["M9", 131.080, 396.000], ["M9", 131.080, 400.000], ["M9", 131.080, 404.000], ["M9", 131.080, 408.000], ["M9", 171.080, 32.000], ["M9", 171.080, 36.000], ["M9", 171.080, 40.000], ["M9", 171.080, 44.000], ["M9", 171.080, 48.000], ["M9", 171.080, 72.000], ["M9", 171.080, 76.000], ["M9", 171.080, 80.000], ["M9", 171.080, 84.000], ["M9", 171.080, 88.000], ["M9", 171.080, 112.000], ["M9", 171.080, 116.000], ["M9", 171.080, 120.000], ["M9", 171.080, 124.000], ["M9", 171.080, 128.000], ["M9", 171.080, 152.000], ["M9", 171.080, 156.000], ["M9", 171.080, 160.000], ["M9", 171.080, 164.000], ["M9", 171.080, 168.000], ["M9", 171.080, 192.000], ["M9", 171.080, 196.000], ["M9", 171.080, 200.000], ["M9", 171.080, 204.000], ["M9", 171.080, 208.000], ["M9", 171.080, 232.000], ["M9", 171.080, 236.000], ["M9", 171.080, 240.000], ["M9", 171.080, 244.000], ["M9", 171.080, 248.000], ["M9", 171.080, 272.000], ["M9", 171.080, 276.000], ["M9", 171.080, 280.000], ["M9", 171.080, 284.000], ["M9", 171.080, 288.000], ["M9", 171.080, 312.000], ["M9", 171.080, 316.000], ["M9", 171.080, 320.000], ["M9", 171.080, 324.000], ["M9", 171.080, 328.000], ["M9", 171.080, 352.000], ["M9", 171.080, 356.000], ["M9", 171.080, 360.000], ["M9", 171.080, 364.000], ["M9", 171.080, 368.000], ["M9", 171.080, 392.000], ["M9", 171.080, 396.000], ["M9", 171.080, 400.000], ["M9", 171.080, 404.000], ["M9", 171.080, 408.000], ["M9", 211.080, 32.000], ["M9", 211.080, 36.000], ["M9", 211.080, 40.000], ["M9", 211.080, 44.000], ["M9", 211.080, 48.000], ["M9", 211.080, 72.000], ["M9", 211.080, 76.000], ["M9", 211.080, 80.000], ["M9", 211.080, 84.000], ["M9", 211.080, 88.000], ["M9", 211.080, 112.000], ["M9", 211.080, 116.000], ["M9", 211.080, 120.000], ["M9", 211.080, 124.000], ["M9", 211.080, 128.000], ["M9", 211.080, 152.000], ["M9", 211.080, 156.000], ["M9", 211.080, 160.000], ["M9", 211.080, 164.000], ["M9", 211.080, 168.000], ["M9", 211.080, 192.000], ["M9", 211.080, 196.000], ["M9", 211.080, 200.000], ["M9", 211.080, 204.000], ["M9", 211.080, 208.000], ["M9", 211.080, 232.000], ["M9", 211.080, 236.000], ["M9", 211.080, 240.000], ["M9", 211.080, 244.000], ["M9", 211.080, 248.000], ["M9", 211.080, 272.000], ["M9", 211.080, 276.000], ["M9", 211.080, 280.000], ["M9", 211.080, 284.000], ["M9", 211.080, 288.000], ["M9", 211.080, 312.000], ["M9", 211.080, 316.000], ["M9", 211.080, 320.000], ["M9", 211.080, 324.000], ["M9", 211.080, 328.000], ["M9", 211.080, 352.000], ["M9", 211.080, 356.000], ["M9", 211.080, 360.000], ["M9", 211.080, 364.000], ["M9", 211.080, 368.000], ["M9", 211.080, 392.000], ["M9", 211.080, 396.000], ["M9", 211.080, 400.000], ["M9", 211.080, 404.000], ["M9", 211.080, 408.000], ["M9", 251.080, 32.000], ["M9", 251.080, 36.000], ["M9", 251.080, 40.000], ["M9", 251.080, 44.000], ["M9", 251.080, 48.000], ["M9", 251.080, 72.000], ["M9", 251.080, 76.000], ["M9", 251.080, 80.000], ["M9", 251.080, 84.000], ["M9", 251.080, 88.000], ["M9", 251.080, 112.000], ["M9", 251.080, 116.000], ["M9", 251.080, 120.000], ["M9", 251.080, 124.000], ["M9", 251.080, 128.000], ["M9", 251.080, 152.000], ["M9", 251.080, 156.000], ["M9", 251.080, 160.000], ["M9", 251.080, 164.000], ["M9", 251.080, 168.000], ["M9", 251.080, 192.000], ["M9", 251.080, 196.000], ["M9", 251.080, 200.000], ["M9", 251.080, 204.000], ["M9", 251.080, 208.000], ["M9", 251.080, 232.000], ["M9", 251.080, 236.000], ["M9", 251.080, 240.000], ["M9", 251.080, 244.000], ["M9", 251.080, 248.000], ["M9", 251.080, 272.000], ["M9", 251.080, 276.000], ["M9", 251.080, 280.000], ["M9", 251.080, 284.000], ["M9", 251.080, 288.000], ["M9", 251.080, 312.000], ["M9", 251.080, 316.000], ["M9", 251.080, 320.000], ["M9", 251.080, 324.000], ["M9", 251.080, 328.000], ["M9", 251.080, 352.000], ["M9", 251.080, 356.000], ["M9", 251.080, 360.000], ["M9", 251.080, 364.000], ["M9", 251.080, 368.000], ["M9", 251.080, 392.000], ["M9", 251.080, 396.000], ["M9", 251.080, 400.000], ["M9", 251.080, 404.000], ["M9", 251.080, 408.000], ["M9", 291.080, 32.000], ["M9", 291.080, 36.000], ["M9", 291.080, 40.000], ["M9", 291.080, 44.000], ["M9", 291.080, 48.000], ["M9", 291.080, 72.000], ["M9", 291.080, 76.000], ["M9", 291.080, 80.000], ["M9", 291.080, 84.000], ["M9", 291.080, 88.000], ["M9", 291.080, 112.000], ["M9", 291.080, 116.000], ["M9", 291.080, 120.000], ["M9", 291.080, 124.000], ["M9", 291.080, 128.000], ["M9", 291.080, 152.000], ["M9", 291.080, 156.000], ["M9", 291.080, 160.000], ["M9", 291.080, 164.000], ["M9", 291.080, 168.000], ["M9", 291.080, 192.000], ["M9", 291.080, 196.000], ["M9", 291.080, 200.000], ["M9", 291.080, 204.000], ["M9", 291.080, 208.000], ["M9", 291.080, 232.000], ["M9", 291.080, 236.000], ["M9", 291.080, 240.000], ["M9", 291.080, 244.000], ["M9", 291.080, 248.000], ["M9", 291.080, 272.000], ["M9", 291.080, 276.000], ["M9", 291.080, 280.000], ["M9", 291.080, 284.000], ["M9", 291.080, 288.000], ["M9", 291.080, 312.000], ["M9", 291.080, 316.000], ["M9", 291.080, 320.000], ["M9", 291.080, 324.000], ["M9", 291.080, 328.000], ["M9", 291.080, 352.000], ["M9", 291.080, 356.000], ["M9", 291.080, 360.000], ["M9", 291.080, 364.000], ["M9", 291.080, 368.000], ["M9", 291.080, 392.000], ["M9", 291.080, 396.000], ["M9", 291.080, 400.000], ["M9", 291.080, 404.000], ["M9", 291.080, 408.000], ["M9", 331.080, 232.000], ["M9", 331.080, 236.000], ["M9", 331.080, 240.000], ["M9", 331.080, 244.000], ["M9", 331.080, 248.000], ["M9", 331.080, 272.000], ["M9", 331.080, 276.000], ["M9", 331.080, 280.000], ["M9", 331.080, 284.000], ["M9", 331.080, 288.000], ["M9", 331.080, 312.000], ["M9", 331.080, 316.000], ["M9", 331.080, 320.000], ["M9", 331.080, 324.000], ["M9", 331.080, 328.000], ["M9", 331.080, 352.000], ["M9", 331.080, 356.000], ["M9", 331.080, 360.000], ["M9", 331.080, 364.000], ["M9", 331.080, 368.000], ["M9", 331.080, 392.000], ["M9", 331.080, 396.000], ["M9", 331.080, 400.000], ["M9", 331.080, 404.000], ["M9", 331.080, 408.000], ["M9", 371.080, 232.000], ["M9", 371.080, 236.000], ["M9", 371.080, 240.000], ["M9", 371.080, 244.000], ["M9", 371.080, 248.000], ["M9", 371.080, 272.000], ["M9", 371.080, 276.000], ["M9", 371.080, 280.000], ["M9", 371.080, 284.000], ["M9", 371.080, 288.000], ["M9", 371.080, 312.000], ["M9", 371.080, 316.000], ["M9", 371.080, 320.000], ["M9", 371.080, 324.000], ["M9", 371.080, 328.000], ["M9", 371.080, 352.000], ["M9", 371.080, 356.000], ["M9", 371.080, 360.000], ["M9", 371.080, 364.000], ["M9", 371.080, 368.000], ["M9", 371.080, 392.000], ["M9", 371.080, 396.000], ["M9", 371.080, 400.000], ["M9", 371.080, 404.000], ["M9", 371.080, 408.000], ["M9", 411.080, 232.000], ["M9", 411.080, 236.000], ["M9", 411.080, 240.000], ["M9", 411.080, 244.000], ["M9", 411.080, 248.000], ["M9", 411.080, 272.000], ["M9", 411.080, 276.000], ["M9", 411.080, 280.000], ["M9", 411.080, 284.000], ["M9", 411.080, 288.000], ["M9", 411.080, 312.000], ["M9", 411.080, 316.000], ["M9", 411.080, 320.000], ["M9", 411.080, 324.000], ["M9", 411.080, 328.000], ["M9", 411.080, 352.000], ["M9", 411.080, 356.000], ["M9", 411.080, 360.000], ["M9", 411.080, 364.000], ["M9", 411.080, 368.000], ["M9", 411.080, 392.000], ["M9", 411.080, 396.000], ["M9", 411.080, 400.000], ["M9", 411.080, 404.000], ["M9", 411.080, 408.000], ["M9", 451.080, 232.000], ["M9", 451.080, 236.000], ["M9", 451.080, 240.000], ["M9", 451.080, 244.000], ["M9", 451.080, 248.000], ["M9", 451.080, 272.000], ["M9", 451.080, 276.000], ["M9", 451.080, 280.000], ["M9", 451.080, 284.000], ["M9", 451.080, 288.000], ["M9", 451.080, 312.000], ["M9", 451.080, 316.000], ["M9", 451.080, 320.000], ["M9", 451.080, 324.000], ["M9", 451.080, 328.000], ["M9", 451.080, 352.000], ["M9", 451.080, 356.000], ["M9", 451.080, 360.000], ["M9", 451.080, 364.000], ["M9", 451.080, 368.000], ["M9", 451.080, 392.000], ["M9", 451.080, 396.000], ["M9", 451.080, 400.000], ["M9", 451.080, 404.000], ["M9", 451.080, 408.000], ["M9", 491.080, 232.000], ["M9", 491.080, 236.000], ["M9", 491.080, 240.000], ["M9", 491.080, 244.000], ["M9", 491.080, 248.000], ["M9", 491.080, 272.000], ["M9", 491.080, 276.000], ["M9", 491.080, 280.000], ["M9", 491.080, 284.000], ["M9", 491.080, 288.000], ["M9", 491.080, 312.000], ["M9", 491.080, 316.000], ["M9", 491.080, 320.000], ["M9", 491.080, 324.000], ["M9", 491.080, 328.000], ["M9", 491.080, 352.000], ["M9", 491.080, 356.000], ["M9", 491.080, 360.000], ["M9", 491.080, 364.000], ["M9", 491.080, 368.000], ["M9", 491.080, 392.000], ["M9", 491.080, 396.000], ["M9", 491.080, 400.000], ["M9", 491.080, 404.000], ["M9", 491.080, 408.000], ["M9", 531.080, 232.000], ["M9", 531.080, 236.000], ["M9", 531.080, 240.000], ["M9", 531.080, 244.000], ["M9", 531.080, 248.000], ["M9", 531.080, 272.000], ["M9", 531.080, 276.000], ["M9", 531.080, 280.000], ["M9", 531.080, 284.000], ["M9", 531.080, 288.000], ["M9", 531.080, 312.000], ["M9", 531.080, 316.000], ["M9", 531.080, 320.000], ["M9", 531.080, 324.000], ["M9", 531.080, 328.000], ["M9", 531.080, 352.000], ["M9", 531.080, 356.000], ["M9", 531.080, 360.000], ["M9", 531.080, 364.000], ["M9", 531.080, 368.000], ["M9", 531.080, 392.000], ["M9", 531.080, 396.000], ["M9", 531.080, 400.000], ["M9", 531.080, 404.000], ["M9", 531.080, 408.000], ["M9", 571.080, 232.000], ["M9", 571.080, 236.000], ["M9", 571.080, 240.000], ["M9", 571.080, 244.000], ["M9", 571.080, 248.000], ["M9", 571.080, 272.000], ["M9", 571.080, 276.000], ["M9", 571.080, 280.000], ["M9", 571.080, 284.000], ["M9", 571.080, 288.000], ["M9", 571.080, 312.000], ["M9", 571.080, 316.000], ["M9", 571.080, 320.000], ["M9", 571.080, 324.000], ["M9", 571.080, 328.000], ["M9", 571.080, 352.000], ["M9", 571.080, 356.000], ["M9", 571.080, 360.000], ["M9", 571.080, 364.000], ["M9", 571.080, 368.000], ["M9", 571.080, 392.000], ["M9", 571.080, 396.000], ["M9", 571.080, 400.000], ["M9", 571.080, 404.000], ["M9", 571.080, 408.000], ["M9", 611.080, 232.000], ["M9", 611.080, 236.000], ["M9", 611.080, 240.000], ["M9", 611.080, 244.000], ["M9", 611.080, 248.000], ["M9", 611.080, 272.000], ["M9", 611.080, 276.000], ["M9", 611.080, 280.000], ["M9", 611.080, 284.000], ["M9", 611.080, 288.000], ["M9", 611.080, 312.000], ["M9", 611.080, 316.000], ["M9", 611.080, 320.000], ["M9", 611.080, 324.000], ["M9", 611.080, 328.000], ["M9", 611.080, 352.000], ["M9", 611.080, 356.000], ["M9", 611.080, 360.000], ["M9", 611.080, 364.000], ["M9", 611.080, 368.000], ["M9", 611.080, 392.000], ["M9", 611.080, 396.000], ["M9", 611.080, 400.000], ["M9", 611.080, 404.000], ["M9", 611.080, 408.000]]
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
