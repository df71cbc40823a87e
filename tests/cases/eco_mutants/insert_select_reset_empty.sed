# rtl/barito_link_translate.v
s/      insert_select <= 4'b0001;/      insert_select <= 4'b0000;/
