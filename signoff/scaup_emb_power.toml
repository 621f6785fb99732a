# Bump feed points of the top's supplies, three M9 points on each strap of its net under each bump pad.
# Written by flow/scaup_emb/pdn.tcl (make top-pdn, build/scaup_emb/power_sources.toml); the stage fails when this copy differs.
[power]
sources.VSS = [
  ["M9", 27.100, 19.000],
  ["M9", 27.100, 25.000],
  ["M9", 27.100, 31.000],
  ["M9", 18.700, 19.000],
  ["M9", 18.700, 25.000],
  ["M9", 18.700, 31.000],
  ["M9", 27.100, 119.000],
  ["M9", 27.100, 125.000],
  ["M9", 27.100, 131.000],
  ["M9", 18.700, 119.000],
  ["M9", 18.700, 125.000],
  ["M9", 18.700, 131.000],
  ["M9", 27.100, 219.000],
  ["M9", 27.100, 225.000],
  ["M9", 27.100, 231.000],
  ["M9", 18.700, 219.000],
  ["M9", 18.700, 225.000],
  ["M9", 18.700, 231.000],
  ["M9", 27.100, 319.000],
  ["M9", 27.100, 325.000],
  ["M9", 27.100, 331.000],
  ["M9", 18.700, 319.000],
  ["M9", 18.700, 325.000],
  ["M9", 18.700, 331.000],
  ["M9", 27.100, 419.000],
  ["M9", 27.100, 425.000],
  ["M9", 27.100, 431.000],
  ["M9", 18.700, 419.000],
  ["M9", 18.700, 425.000],
  ["M9", 18.700, 431.000],
  ["M9", 77.100, 69.000],
  ["M9", 77.100, 75.000],
  ["M9", 77.100, 81.000],
  ["M9", 68.700, 69.000],
  ["M9", 68.700, 75.000],
  ["M9", 68.700, 81.000],
  ["M9", 77.100, 169.000],
  ["M9", 77.100, 175.000],
  ["M9", 77.100, 181.000],
  ["M9", 68.700, 169.000],
  ["M9", 68.700, 175.000],
  ["M9", 68.700, 181.000],
  ["M9", 77.100, 269.000],
  ["M9", 77.100, 275.000],
  ["M9", 77.100, 281.000],
  ["M9", 68.700, 269.000],
  ["M9", 68.700, 275.000],
  ["M9", 68.700, 281.000],
  ["M9", 77.100, 369.000],
  ["M9", 77.100, 375.000],
  ["M9", 77.100, 381.000],
  ["M9", 68.700, 369.000],
  ["M9", 68.700, 375.000],
  ["M9", 68.700, 381.000],
  ["M9", 77.100, 469.000],
  ["M9", 77.100, 475.000],
  ["M9", 77.100, 481.000],
  ["M9", 68.700, 469.000],
  ["M9", 68.700, 475.000],
  ["M9", 68.700, 481.000],
  ["M9", 127.100, 19.000],
  ["M9", 127.100, 25.000],
  ["M9", 127.100, 31.000],
  ["M9", 118.700, 19.000],
  ["M9", 118.700, 25.000],
  ["M9", 118.700, 31.000],
  ["M9", 127.100, 119.000],
  ["M9", 127.100, 125.000],
  ["M9", 127.100, 131.000],
  ["M9", 118.700, 119.000],
  ["M9", 118.700, 125.000],
  ["M9", 118.700, 131.000],
  ["M9", 127.100, 219.000],
  ["M9", 127.100, 225.000],
  ["M9", 127.100, 231.000],
  ["M9", 118.700, 219.000],
  ["M9", 118.700, 225.000],
  ["M9", 118.700, 231.000],
  ["M9", 127.100, 319.000],
  ["M9", 127.100, 325.000],
  ["M9", 127.100, 331.000],
  ["M9", 118.700, 319.000],
  ["M9", 118.700, 325.000],
  ["M9", 118.700, 331.000],
  ["M9", 127.100, 419.000],
  ["M9", 127.100, 425.000],
  ["M9", 127.100, 431.000],
  ["M9", 118.700, 419.000],
  ["M9", 118.700, 425.000],
  ["M9", 118.700, 431.000],
  ["M9", 177.100, 69.000],
  ["M9", 177.100, 75.000],
  ["M9", 177.100, 81.000],
  ["M9", 168.700, 69.000],
  ["M9", 168.700, 75.000],
  ["M9", 168.700, 81.000],
  ["M9", 177.100, 169.000],
  ["M9", 177.100, 175.000],
  ["M9", 177.100, 181.000],
  ["M9", 168.700, 169.000],
  ["M9", 168.700, 175.000],
  ["M9", 168.700, 181.000],
  ["M9", 177.100, 269.000],
  ["M9", 177.100, 275.000],
  ["M9", 177.100, 281.000],
  ["M9", 168.700, 269.000],
  ["M9", 168.700, 275.000],
  ["M9", 168.700, 281.000],
  ["M9", 177.100, 369.000],
  ["M9", 177.100, 375.000],
  ["M9", 177.100, 381.000],
  ["M9", 168.700, 369.000],
  ["M9", 168.700, 375.000],
  ["M9", 168.700, 381.000],
  ["M9", 177.100, 469.000],
  ["M9", 177.100, 475.000],
  ["M9", 177.100, 481.000],
  ["M9", 168.700, 469.000],
  ["M9", 168.700, 475.000],
  ["M9", 168.700, 481.000],
  ["M9", 227.100, 19.000],
  ["M9", 227.100, 25.000],
  ["M9", 227.100, 31.000],
  ["M9", 218.700, 19.000],
  ["M9", 218.700, 25.000],
  ["M9", 218.700, 31.000],
  ["M9", 227.100, 119.000],
  ["M9", 227.100, 125.000],
  ["M9", 227.100, 131.000],
  ["M9", 218.700, 119.000],
  ["M9", 218.700, 125.000],
  ["M9", 218.700, 131.000],
  ["M9", 227.100, 219.000],
  ["M9", 227.100, 225.000],
  ["M9", 227.100, 231.000],
  ["M9", 218.700, 219.000],
  ["M9", 218.700, 225.000],
  ["M9", 218.700, 231.000],
  ["M9", 227.100, 319.000],
  ["M9", 227.100, 325.000],
  ["M9", 227.100, 331.000],
  ["M9", 218.700, 319.000],
  ["M9", 218.700, 325.000],
  ["M9", 218.700, 331.000],
  ["M9", 227.100, 419.000],
  ["M9", 227.100, 425.000],
  ["M9", 227.100, 431.000],
  ["M9", 218.700, 419.000],
  ["M9", 218.700, 425.000],
  ["M9", 218.700, 431.000],
  ["M9", 277.100, 69.000],
  ["M9", 277.100, 75.000],
  ["M9", 277.100, 81.000],
  ["M9", 268.700, 69.000],
  ["M9", 268.700, 75.000],
  ["M9", 268.700, 81.000],
  ["M9", 277.100, 169.000],
  ["M9", 277.100, 175.000],
  ["M9", 277.100, 181.000],
  ["M9", 268.700, 169.000],
  ["M9", 268.700, 175.000],
  ["M9", 268.700, 181.000],
  ["M9", 277.100, 269.000],
  ["M9", 277.100, 275.000],
  ["M9", 277.100, 281.000],
  ["M9", 268.700, 269.000],
  ["M9", 268.700, 275.000],
  ["M9", 268.700, 281.000],
  ["M9", 277.100, 369.000],
  ["M9", 277.100, 375.000],
  ["M9", 277.100, 381.000],
  ["M9", 268.700, 369.000],
  ["M9", 268.700, 375.000],
  ["M9", 268.700, 381.000],
  ["M9", 277.100, 469.000],
  ["M9", 277.100, 475.000],
  ["M9", 277.100, 481.000],
  ["M9", 268.700, 469.000],
  ["M9", 268.700, 475.000],
  ["M9", 268.700, 481.000],
  ["M9", 327.100, 19.000],
  ["M9", 327.100, 25.000],
  ["M9", 327.100, 31.000],
  ["M9", 318.700, 19.000],
  ["M9", 318.700, 25.000],
  ["M9", 318.700, 31.000],
  ["M9", 327.100, 119.000],
  ["M9", 327.100, 125.000],
  ["M9", 327.100, 131.000],
  ["M9", 318.700, 119.000],
  ["M9", 318.700, 125.000],
  ["M9", 318.700, 131.000],
  ["M9", 327.100, 219.000],
  ["M9", 327.100, 225.000],
  ["M9", 327.100, 231.000],
  ["M9", 318.700, 219.000],
  ["M9", 318.700, 225.000],
  ["M9", 318.700, 231.000],
  ["M9", 327.100, 319.000],
  ["M9", 327.100, 325.000],
  ["M9", 327.100, 331.000],
  ["M9", 318.700, 319.000],
  ["M9", 318.700, 325.000],
  ["M9", 318.700, 331.000],
  ["M9", 327.100, 419.000],
  ["M9", 327.100, 425.000],
  ["M9", 327.100, 431.000],
  ["M9", 318.700, 419.000],
  ["M9", 318.700, 425.000],
  ["M9", 318.700, 431.000],
  ["M9", 377.100, 69.000],
  ["M9", 377.100, 75.000],
  ["M9", 377.100, 81.000],
  ["M9", 368.700, 69.000],
  ["M9", 368.700, 75.000],
  ["M9", 368.700, 81.000],
  ["M9", 377.100, 169.000],
  ["M9", 377.100, 175.000],
  ["M9", 377.100, 181.000],
  ["M9", 368.700, 169.000],
  ["M9", 368.700, 175.000],
  ["M9", 368.700, 181.000],
  ["M9", 377.100, 269.000],
  ["M9", 377.100, 275.000],
  ["M9", 377.100, 281.000],
  ["M9", 368.700, 269.000],
  ["M9", 368.700, 275.000],
  ["M9", 368.700, 281.000],
  ["M9", 377.100, 369.000],
  ["M9", 377.100, 375.000],
  ["M9", 377.100, 381.000],
  ["M9", 368.700, 369.000],
  ["M9", 368.700, 375.000],
  ["M9", 368.700, 381.000],
  ["M9", 377.100, 469.000],
  ["M9", 377.100, 475.000],
  ["M9", 377.100, 481.000],
  ["M9", 368.700, 469.000],
  ["M9", 368.700, 475.000],
  ["M9", 368.700, 481.000],
  ["M9", 427.100, 19.000],
  ["M9", 427.100, 25.000],
  ["M9", 427.100, 31.000],
  ["M9", 418.700, 19.000],
  ["M9", 418.700, 25.000],
  ["M9", 418.700, 31.000],
  ["M9", 427.100, 119.000],
  ["M9", 427.100, 125.000],
  ["M9", 427.100, 131.000],
  ["M9", 418.700, 119.000],
  ["M9", 418.700, 125.000],
  ["M9", 418.700, 131.000],
  ["M9", 427.100, 219.000],
  ["M9", 427.100, 225.000],
  ["M9", 427.100, 231.000],
  ["M9", 418.700, 219.000],
  ["M9", 418.700, 225.000],
  ["M9", 418.700, 231.000],
  ["M9", 427.100, 319.000],
  ["M9", 427.100, 325.000],
  ["M9", 427.100, 331.000],
  ["M9", 418.700, 319.000],
  ["M9", 418.700, 325.000],
  ["M9", 418.700, 331.000],
  ["M9", 427.100, 419.000],
  ["M9", 427.100, 425.000],
  ["M9", 427.100, 431.000],
  ["M9", 418.700, 419.000],
  ["M9", 418.700, 425.000],
  ["M9", 418.700, 431.000],
  ["M9", 477.100, 69.000],
  ["M9", 477.100, 75.000],
  ["M9", 477.100, 81.000],
  ["M9", 468.700, 69.000],
  ["M9", 468.700, 75.000],
  ["M9", 468.700, 81.000],
  ["M9", 477.100, 169.000],
  ["M9", 477.100, 175.000],
  ["M9", 477.100, 181.000],
  ["M9", 468.700, 169.000],
  ["M9", 468.700, 175.000],
  ["M9", 468.700, 181.000],
  ["M9", 477.100, 269.000],
  ["M9", 477.100, 275.000],
  ["M9", 477.100, 281.000],
  ["M9", 468.700, 269.000],
  ["M9", 468.700, 275.000],
  ["M9", 468.700, 281.000],
  ["M9", 477.100, 369.000],
  ["M9", 477.100, 375.000],
  ["M9", 477.100, 381.000],
  ["M9", 468.700, 369.000],
  ["M9", 468.700, 375.000],
  ["M9", 468.700, 381.000],
  ["M9", 477.100, 469.000],
  ["M9", 477.100, 475.000],
  ["M9", 477.100, 481.000],
  ["M9", 468.700, 469.000],
  ["M9", 468.700, 475.000],
  ["M9", 468.700, 481.000],
  ["M9", 527.100, 19.000],
  ["M9", 527.100, 25.000],
  ["M9", 527.100, 31.000],
  ["M9", 518.700, 19.000],
  ["M9", 518.700, 25.000],
  ["M9", 518.700, 31.000],
  ["M9", 527.100, 119.000],
  ["M9", 527.100, 125.000],
  ["M9", 527.100, 131.000],
  ["M9", 518.700, 119.000],
  ["M9", 518.700, 125.000],
  ["M9", 518.700, 131.000],
  ["M9", 527.100, 219.000],
  ["M9", 527.100, 225.000],
  ["M9", 527.100, 231.000],
  ["M9", 518.700, 219.000],
  ["M9", 518.700, 225.000],
  ["M9", 518.700, 231.000],
  ["M9", 527.100, 319.000],
  ["M9", 527.100, 325.000],
  ["M9", 527.100, 331.000],
  ["M9", 518.700, 319.000],
  ["M9", 518.700, 325.000],
  ["M9", 518.700, 331.000],
  ["M9", 527.100, 419.000],
  ["M9", 527.100, 425.000],
  ["M9", 527.100, 431.000],
  ["M9", 518.700, 419.000],
  ["M9", 518.700, 425.000],
  ["M9", 518.700, 431.000],
  ["M9", 577.100, 69.000],
  ["M9", 577.100, 75.000],
  ["M9", 577.100, 81.000],
  ["M9", 568.700, 69.000],
  ["M9", 568.700, 75.000],
  ["M9", 568.700, 81.000],
  ["M9", 577.100, 169.000],
  ["M9", 577.100, 175.000],
  ["M9", 577.100, 181.000],
  ["M9", 568.700, 169.000],
  ["M9", 568.700, 175.000],
  ["M9", 568.700, 181.000],
  ["M9", 577.100, 269.000],
  ["M9", 577.100, 275.000],
  ["M9", 577.100, 281.000],
  ["M9", 568.700, 269.000],
  ["M9", 568.700, 275.000],
  ["M9", 568.700, 281.000],
  ["M9", 577.100, 369.000],
  ["M9", 577.100, 375.000],
  ["M9", 577.100, 381.000],
  ["M9", 568.700, 369.000],
  ["M9", 568.700, 375.000],
  ["M9", 568.700, 381.000],
  ["M9", 577.100, 469.000],
  ["M9", 577.100, 475.000],
  ["M9", 577.100, 481.000],
  ["M9", 568.700, 469.000],
  ["M9", 568.700, 475.000],
  ["M9", 568.700, 481.000],
  ["M9", 627.100, 19.000],
  ["M9", 627.100, 25.000],
  ["M9", 627.100, 31.000],
  ["M9", 618.700, 19.000],
  ["M9", 618.700, 25.000],
  ["M9", 618.700, 31.000],
  ["M9", 627.100, 119.000],
  ["M9", 627.100, 125.000],
  ["M9", 627.100, 131.000],
  ["M9", 618.700, 119.000],
  ["M9", 618.700, 125.000],
  ["M9", 618.700, 131.000],
  ["M9", 627.100, 219.000],
  ["M9", 627.100, 225.000],
  ["M9", 627.100, 231.000],
  ["M9", 618.700, 219.000],
  ["M9", 618.700, 225.000],
  ["M9", 618.700, 231.000],
  ["M9", 627.100, 319.000],
  ["M9", 627.100, 325.000],
  ["M9", 627.100, 331.000],
  ["M9", 618.700, 319.000],
  ["M9", 618.700, 325.000],
  ["M9", 618.700, 331.000],
  ["M9", 627.100, 419.000],
  ["M9", 627.100, 425.000],
  ["M9", 627.100, 431.000],
  ["M9", 618.700, 419.000],
  ["M9", 618.700, 425.000],
  ["M9", 618.700, 431.000],
  ["M9", 677.100, 69.000],
  ["M9", 677.100, 75.000],
  ["M9", 677.100, 81.000],
  ["M9", 668.700, 69.000],
  ["M9", 668.700, 75.000],
  ["M9", 668.700, 81.000],
  ["M9", 677.100, 169.000],
  ["M9", 677.100, 175.000],
  ["M9", 677.100, 181.000],
  ["M9", 668.700, 169.000],
  ["M9", 668.700, 175.000],
  ["M9", 668.700, 181.000],
  ["M9", 677.100, 269.000],
  ["M9", 677.100, 275.000],
  ["M9", 677.100, 281.000],
  ["M9", 668.700, 269.000],
  ["M9", 668.700, 275.000],
  ["M9", 668.700, 281.000],
  ["M9", 677.100, 369.000],
  ["M9", 677.100, 375.000],
  ["M9", 677.100, 381.000],
  ["M9", 668.700, 369.000],
  ["M9", 668.700, 375.000],
  ["M9", 668.700, 381.000],
  ["M9", 677.100, 469.000],
  ["M9", 677.100, 475.000],
  ["M9", 677.100, 481.000],
  ["M9", 668.700, 469.000],
  ["M9", 668.700, 475.000],
  ["M9", 668.700, 481.000],
]
sources.VDD = [
  ["M9", 31.300, 69.000],
  ["M9", 31.300, 75.000],
  ["M9", 31.300, 81.000],
  ["M9", 22.900, 69.000],
  ["M9", 22.900, 75.000],
  ["M9", 22.900, 81.000],
  ["M9", 31.300, 169.000],
  ["M9", 31.300, 175.000],
  ["M9", 31.300, 181.000],
  ["M9", 22.900, 169.000],
  ["M9", 22.900, 175.000],
  ["M9", 22.900, 181.000],
  ["M9", 31.300, 269.000],
  ["M9", 31.300, 275.000],
  ["M9", 31.300, 281.000],
  ["M9", 22.900, 269.000],
  ["M9", 22.900, 275.000],
  ["M9", 22.900, 281.000],
  ["M9", 31.300, 369.000],
  ["M9", 31.300, 375.000],
  ["M9", 31.300, 381.000],
  ["M9", 22.900, 369.000],
  ["M9", 22.900, 375.000],
  ["M9", 22.900, 381.000],
  ["M9", 31.300, 469.000],
  ["M9", 31.300, 475.000],
  ["M9", 31.300, 479.770],
  ["M9", 22.900, 469.000],
  ["M9", 22.900, 475.000],
  ["M9", 22.900, 479.770],
  ["M9", 81.300, 19.000],
  ["M9", 81.300, 25.000],
  ["M9", 81.300, 31.000],
  ["M9", 72.900, 19.000],
  ["M9", 72.900, 25.000],
  ["M9", 72.900, 31.000],
  ["M9", 81.300, 119.000],
  ["M9", 81.300, 125.000],
  ["M9", 81.300, 131.000],
  ["M9", 72.900, 119.000],
  ["M9", 72.900, 125.000],
  ["M9", 72.900, 131.000],
  ["M9", 81.300, 219.000],
  ["M9", 81.300, 225.000],
  ["M9", 81.300, 231.000],
  ["M9", 72.900, 219.000],
  ["M9", 72.900, 225.000],
  ["M9", 72.900, 231.000],
  ["M9", 81.300, 319.000],
  ["M9", 81.300, 325.000],
  ["M9", 81.300, 331.000],
  ["M9", 72.900, 319.000],
  ["M9", 72.900, 325.000],
  ["M9", 72.900, 331.000],
  ["M9", 81.300, 419.000],
  ["M9", 81.300, 425.000],
  ["M9", 81.300, 431.000],
  ["M9", 72.900, 419.000],
  ["M9", 72.900, 425.000],
  ["M9", 72.900, 431.000],
  ["M9", 131.300, 69.000],
  ["M9", 131.300, 75.000],
  ["M9", 131.300, 81.000],
  ["M9", 122.900, 69.000],
  ["M9", 122.900, 75.000],
  ["M9", 122.900, 81.000],
  ["M9", 131.300, 169.000],
  ["M9", 131.300, 175.000],
  ["M9", 131.300, 181.000],
  ["M9", 122.900, 169.000],
  ["M9", 122.900, 175.000],
  ["M9", 122.900, 181.000],
  ["M9", 131.300, 269.000],
  ["M9", 131.300, 275.000],
  ["M9", 131.300, 281.000],
  ["M9", 122.900, 269.000],
  ["M9", 122.900, 275.000],
  ["M9", 122.900, 281.000],
  ["M9", 131.300, 369.000],
  ["M9", 131.300, 375.000],
  ["M9", 131.300, 381.000],
  ["M9", 122.900, 369.000],
  ["M9", 122.900, 375.000],
  ["M9", 122.900, 381.000],
  ["M9", 131.300, 469.000],
  ["M9", 131.300, 475.000],
  ["M9", 131.300, 479.770],
  ["M9", 122.900, 469.000],
  ["M9", 122.900, 475.000],
  ["M9", 122.900, 479.770],
  ["M9", 181.300, 19.000],
  ["M9", 181.300, 25.000],
  ["M9", 181.300, 31.000],
  ["M9", 172.900, 19.000],
  ["M9", 172.900, 25.000],
  ["M9", 172.900, 31.000],
  ["M9", 181.300, 119.000],
  ["M9", 181.300, 125.000],
  ["M9", 181.300, 131.000],
  ["M9", 172.900, 119.000],
  ["M9", 172.900, 125.000],
  ["M9", 172.900, 131.000],
  ["M9", 181.300, 219.000],
  ["M9", 181.300, 225.000],
  ["M9", 181.300, 231.000],
  ["M9", 172.900, 219.000],
  ["M9", 172.900, 225.000],
  ["M9", 172.900, 231.000],
  ["M9", 181.300, 319.000],
  ["M9", 181.300, 325.000],
  ["M9", 181.300, 331.000],
  ["M9", 172.900, 319.000],
  ["M9", 172.900, 325.000],
  ["M9", 172.900, 331.000],
  ["M9", 181.300, 419.000],
  ["M9", 181.300, 425.000],
  ["M9", 181.300, 431.000],
  ["M9", 172.900, 419.000],
  ["M9", 172.900, 425.000],
  ["M9", 172.900, 431.000],
  ["M9", 231.300, 69.000],
  ["M9", 231.300, 75.000],
  ["M9", 231.300, 81.000],
  ["M9", 222.900, 69.000],
  ["M9", 222.900, 75.000],
  ["M9", 222.900, 81.000],
  ["M9", 231.300, 169.000],
  ["M9", 231.300, 175.000],
  ["M9", 231.300, 181.000],
  ["M9", 222.900, 169.000],
  ["M9", 222.900, 175.000],
  ["M9", 222.900, 181.000],
  ["M9", 231.300, 269.000],
  ["M9", 231.300, 275.000],
  ["M9", 231.300, 281.000],
  ["M9", 222.900, 269.000],
  ["M9", 222.900, 275.000],
  ["M9", 222.900, 281.000],
  ["M9", 231.300, 369.000],
  ["M9", 231.300, 375.000],
  ["M9", 231.300, 381.000],
  ["M9", 222.900, 369.000],
  ["M9", 222.900, 375.000],
  ["M9", 222.900, 381.000],
  ["M9", 231.300, 469.000],
  ["M9", 231.300, 475.000],
  ["M9", 231.300, 479.770],
  ["M9", 222.900, 469.000],
  ["M9", 222.900, 475.000],
  ["M9", 222.900, 479.770],
  ["M9", 281.300, 19.000],
  ["M9", 281.300, 25.000],
  ["M9", 281.300, 31.000],
  ["M9", 272.900, 19.000],
  ["M9", 272.900, 25.000],
  ["M9", 272.900, 31.000],
  ["M9", 281.300, 119.000],
  ["M9", 281.300, 125.000],
  ["M9", 281.300, 131.000],
  ["M9", 272.900, 119.000],
  ["M9", 272.900, 125.000],
  ["M9", 272.900, 131.000],
  ["M9", 281.300, 319.000],
  ["M9", 281.300, 325.000],
  ["M9", 281.300, 331.000],
  ["M9", 272.900, 319.000],
  ["M9", 272.900, 325.000],
  ["M9", 272.900, 331.000],
  ["M9", 281.300, 419.000],
  ["M9", 281.300, 425.000],
  ["M9", 281.300, 431.000],
  ["M9", 272.900, 419.000],
  ["M9", 272.900, 425.000],
  ["M9", 272.900, 431.000],
  ["M9", 331.300, 69.000],
  ["M9", 331.300, 75.000],
  ["M9", 331.300, 81.000],
  ["M9", 322.900, 69.000],
  ["M9", 322.900, 75.000],
  ["M9", 322.900, 81.000],
  ["M9", 331.300, 169.000],
  ["M9", 331.300, 175.000],
  ["M9", 331.300, 181.000],
  ["M9", 322.900, 169.000],
  ["M9", 322.900, 175.000],
  ["M9", 322.900, 181.000],
  ["M9", 331.300, 269.000],
  ["M9", 331.300, 275.000],
  ["M9", 331.300, 281.000],
  ["M9", 322.900, 269.000],
  ["M9", 322.900, 275.000],
  ["M9", 322.900, 281.000],
  ["M9", 331.300, 369.000],
  ["M9", 331.300, 375.000],
  ["M9", 331.300, 381.000],
  ["M9", 322.900, 369.000],
  ["M9", 322.900, 375.000],
  ["M9", 322.900, 381.000],
  ["M9", 331.300, 469.000],
  ["M9", 331.300, 475.000],
  ["M9", 331.300, 479.770],
  ["M9", 322.900, 469.000],
  ["M9", 322.900, 475.000],
  ["M9", 322.900, 479.770],
  ["M9", 381.300, 19.000],
  ["M9", 381.300, 25.000],
  ["M9", 381.300, 31.000],
  ["M9", 372.900, 19.000],
  ["M9", 372.900, 25.000],
  ["M9", 372.900, 31.000],
  ["M9", 381.300, 119.000],
  ["M9", 381.300, 125.000],
  ["M9", 381.300, 131.000],
  ["M9", 372.900, 119.000],
  ["M9", 372.900, 125.000],
  ["M9", 372.900, 131.000],
  ["M9", 381.300, 219.000],
  ["M9", 381.300, 225.000],
  ["M9", 381.300, 231.000],
  ["M9", 372.900, 219.000],
  ["M9", 372.900, 225.000],
  ["M9", 372.900, 231.000],
  ["M9", 381.300, 319.000],
  ["M9", 381.300, 325.000],
  ["M9", 381.300, 331.000],
  ["M9", 372.900, 319.000],
  ["M9", 372.900, 325.000],
  ["M9", 372.900, 331.000],
  ["M9", 381.300, 419.000],
  ["M9", 381.300, 425.000],
  ["M9", 381.300, 431.000],
  ["M9", 372.900, 419.000],
  ["M9", 372.900, 425.000],
  ["M9", 372.900, 431.000],
  ["M9", 431.300, 69.000],
  ["M9", 431.300, 75.000],
  ["M9", 431.300, 81.000],
  ["M9", 422.900, 69.000],
  ["M9", 422.900, 75.000],
  ["M9", 422.900, 81.000],
  ["M9", 431.300, 169.000],
  ["M9", 431.300, 175.000],
  ["M9", 431.300, 181.000],
  ["M9", 422.900, 169.000],
  ["M9", 422.900, 175.000],
  ["M9", 422.900, 181.000],
  ["M9", 431.300, 269.000],
  ["M9", 431.300, 275.000],
  ["M9", 431.300, 281.000],
  ["M9", 422.900, 269.000],
  ["M9", 422.900, 275.000],
  ["M9", 422.900, 281.000],
  ["M9", 431.300, 369.000],
  ["M9", 431.300, 375.000],
  ["M9", 431.300, 381.000],
  ["M9", 422.900, 369.000],
  ["M9", 422.900, 375.000],
  ["M9", 422.900, 381.000],
  ["M9", 431.300, 469.000],
  ["M9", 431.300, 475.000],
  ["M9", 431.300, 479.770],
  ["M9", 422.900, 469.000],
  ["M9", 422.900, 475.000],
  ["M9", 422.900, 479.770],
  ["M9", 481.300, 19.000],
  ["M9", 481.300, 25.000],
  ["M9", 481.300, 31.000],
  ["M9", 472.900, 19.000],
  ["M9", 472.900, 25.000],
  ["M9", 472.900, 31.000],
  ["M9", 481.300, 119.000],
  ["M9", 481.300, 125.000],
  ["M9", 481.300, 131.000],
  ["M9", 472.900, 119.000],
  ["M9", 472.900, 125.000],
  ["M9", 472.900, 131.000],
  ["M9", 481.300, 219.000],
  ["M9", 481.300, 225.000],
  ["M9", 481.300, 231.000],
  ["M9", 472.900, 219.000],
  ["M9", 472.900, 225.000],
  ["M9", 472.900, 231.000],
  ["M9", 481.300, 319.000],
  ["M9", 481.300, 325.000],
  ["M9", 481.300, 331.000],
  ["M9", 472.900, 319.000],
  ["M9", 472.900, 325.000],
  ["M9", 472.900, 331.000],
  ["M9", 481.300, 419.000],
  ["M9", 481.300, 425.000],
  ["M9", 481.300, 431.000],
  ["M9", 472.900, 419.000],
  ["M9", 472.900, 425.000],
  ["M9", 472.900, 431.000],
  ["M9", 531.300, 69.000],
  ["M9", 531.300, 75.000],
  ["M9", 531.300, 81.000],
  ["M9", 522.900, 69.000],
  ["M9", 522.900, 75.000],
  ["M9", 522.900, 81.000],
  ["M9", 531.300, 169.000],
  ["M9", 531.300, 175.000],
  ["M9", 531.300, 181.000],
  ["M9", 522.900, 169.000],
  ["M9", 522.900, 175.000],
  ["M9", 522.900, 181.000],
  ["M9", 531.300, 269.000],
  ["M9", 531.300, 275.000],
  ["M9", 531.300, 281.000],
  ["M9", 522.900, 269.000],
  ["M9", 522.900, 275.000],
  ["M9", 522.900, 281.000],
  ["M9", 531.300, 369.000],
  ["M9", 531.300, 375.000],
  ["M9", 531.300, 381.000],
  ["M9", 522.900, 369.000],
  ["M9", 522.900, 375.000],
  ["M9", 522.900, 381.000],
  ["M9", 531.300, 469.000],
  ["M9", 531.300, 475.000],
  ["M9", 531.300, 479.770],
  ["M9", 522.900, 469.000],
  ["M9", 522.900, 475.000],
  ["M9", 522.900, 479.770],
  ["M9", 581.300, 19.000],
  ["M9", 581.300, 25.000],
  ["M9", 581.300, 31.000],
  ["M9", 572.900, 19.000],
  ["M9", 572.900, 25.000],
  ["M9", 572.900, 31.000],
  ["M9", 581.300, 119.000],
  ["M9", 581.300, 125.000],
  ["M9", 581.300, 131.000],
  ["M9", 572.900, 119.000],
  ["M9", 572.900, 125.000],
  ["M9", 572.900, 131.000],
  ["M9", 581.300, 219.000],
  ["M9", 581.300, 225.000],
  ["M9", 581.300, 231.000],
  ["M9", 572.900, 219.000],
  ["M9", 572.900, 225.000],
  ["M9", 572.900, 231.000],
  ["M9", 581.300, 319.000],
  ["M9", 581.300, 325.000],
  ["M9", 581.300, 331.000],
  ["M9", 572.900, 319.000],
  ["M9", 572.900, 325.000],
  ["M9", 572.900, 331.000],
  ["M9", 581.300, 419.000],
  ["M9", 581.300, 425.000],
  ["M9", 581.300, 431.000],
  ["M9", 572.900, 419.000],
  ["M9", 572.900, 425.000],
  ["M9", 572.900, 431.000],
  ["M9", 631.300, 69.000],
  ["M9", 631.300, 75.000],
  ["M9", 631.300, 81.000],
  ["M9", 622.900, 69.000],
  ["M9", 622.900, 75.000],
  ["M9", 622.900, 81.000],
  ["M9", 631.300, 169.000],
  ["M9", 631.300, 175.000],
  ["M9", 631.300, 181.000],
  ["M9", 622.900, 169.000],
  ["M9", 622.900, 175.000],
  ["M9", 622.900, 181.000],
  ["M9", 631.300, 269.000],
  ["M9", 631.300, 275.000],
  ["M9", 631.300, 281.000],
  ["M9", 622.900, 269.000],
  ["M9", 622.900, 275.000],
  ["M9", 622.900, 281.000],
  ["M9", 631.300, 369.000],
  ["M9", 631.300, 375.000],
  ["M9", 631.300, 381.000],
  ["M9", 622.900, 369.000],
  ["M9", 622.900, 375.000],
  ["M9", 622.900, 381.000],
  ["M9", 631.300, 469.000],
  ["M9", 631.300, 475.000],
  ["M9", 631.300, 479.770],
  ["M9", 622.900, 469.000],
  ["M9", 622.900, 475.000],
  ["M9", 622.900, 479.770],
  ["M9", 681.300, 19.000],
  ["M9", 681.300, 25.000],
  ["M9", 681.300, 31.000],
  ["M9", 672.900, 19.000],
  ["M9", 672.900, 25.000],
  ["M9", 672.900, 31.000],
  ["M9", 681.300, 119.000],
  ["M9", 681.300, 125.000],
  ["M9", 681.300, 131.000],
  ["M9", 672.900, 119.000],
  ["M9", 672.900, 125.000],
  ["M9", 672.900, 131.000],
  ["M9", 681.300, 219.000],
  ["M9", 681.300, 225.000],
  ["M9", 681.300, 231.000],
  ["M9", 672.900, 219.000],
  ["M9", 672.900, 225.000],
  ["M9", 672.900, 231.000],
  ["M9", 681.300, 319.000],
  ["M9", 681.300, 325.000],
  ["M9", 681.300, 331.000],
  ["M9", 672.900, 319.000],
  ["M9", 672.900, 325.000],
  ["M9", 672.900, 331.000],
  ["M9", 681.300, 419.000],
  ["M9", 681.300, 425.000],
  ["M9", 681.300, 431.000],
  ["M9", 672.900, 419.000],
  ["M9", 672.900, 425.000],
  ["M9", 672.900, 431.000],
]
