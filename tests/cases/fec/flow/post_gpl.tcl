# Dont-touch back on the cells beside the ports

global held_for_ports
foreach name $held_for_ports {
    [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
