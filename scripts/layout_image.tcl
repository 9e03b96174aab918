# usage: DATABASE=... IMAGE=... openroad -no_init -gui -no_splash scripts/layout_image.tcl (under xvfb-run)
read_db $::env(DATABASE)
foreach group {"Layers/*" "Instances/*" "Blockages/*"} {
  catch {gui::set_display_controls $group visible true}
}
catch {gui::set_display_controls "Instances/Physical/*" visible false}
save_image -resolution 0.1 $::env(IMAGE)
exit
