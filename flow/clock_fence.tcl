# TOPMETAL1 FENCE
# Clock wire that the router lays on TopMetal1 drops to the default width wherever it comes
# near a supply strap or a drawn run, which the trunk rule forbids. Global routing is kept
# off TopMetal1 altogether, so that no clock net is guided there. The hook that draws the
# trunk runs before detailed routing takes the fence down again.
set block [ord::get_db_block]
set die [$block getDieArea]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
