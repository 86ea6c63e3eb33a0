/* ============================================================================
   bondpad_70x70.lib   Timing view of the bond pad: one pin, no arcs
   ============================================================================ */

library (bondpad_70x70) {
  delay_model               : table_lookup;
  time_unit                 : "1ns";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  pulling_resistance_unit   : "1kohm";
  leakage_power_unit        : "1nW";
  capacitive_load_unit (1, pf);
  nom_process               : 1;
  nom_temperature           : 25;
  nom_voltage               : 1.2;

  cell (bondpad_70x70) {
    area       : 4900;
    dont_touch : true;
    dont_use   : true;
    pad_cell   : true;
    pin (pad) {
      direction   : input;
      is_pad      : true;
      capacitance : 0;
    }
  }
}
