s/wire address_from_pins = address_end \&\& is_read \&\& !clear_pending;/wire address_from_pins = address_end \&\& is_read;/
